# expect: lack a diode
# A copy of the block's database with the diode of one macro input taken off its net.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net eq "NULL"} {
    continue
  }
  set macro_pins [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
  }]
  set diodes [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" ? $iterm : [continue]}
  }]
  # A net with one macro input and one diode, so that the input is left with none.
  if {[llength $macro_pins] == 1 && [llength $diodes] == 1} {
    $input disconnect
    puts "case: [$inst getName] taken off [$net getName]"
    write_db $::env(CASE_OUTPUT)
    exit
  }
}
error "case: no macro input with a single diode found"

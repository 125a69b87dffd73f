read_db $::env(VIEWS_DB)

# The chip routes nothing over the block below TopMetal2, so each layer that the block uses is
# one obstruction over the whole outline.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUTPUT)

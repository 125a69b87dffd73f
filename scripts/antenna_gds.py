"""Antenna ratios of a GDS, macros' own metal and gates included, read with a stricter copy of the
kit's antenna deck.

The kit's deck counts a gate as protected on every layer once any diffusion (a driver or a diode)
is joined to its net on any layer, so a gate that a driver joins only on a high metal passes. The
copy made here, in the build folder at run time, counts each metal layer only while no diffusion
is joined to the gate by that layer or a lower one, and holds every gate to the rule's ratio
without a diode (Ant.b, 200 for metal; Ant.d, 20 for vias). It is the kit's deck with three
substitutions, each of which must match the deck's text once. OpenROAD's check_antennas does not
count the metal inside a macro, and this check reads the whole GDS.

A metal ratio up to ANTENNA_TOLERATED (220, 10% over the rule) is listed and may stand, the
tolerance given for this stricter reading; a higher one, or any item of another rule, fails.
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

SUBSTITUTIONS = [
    # Every gate is judged as if it had no diode (Ant.b and Ant.d, not Ant.e and Ant.f) ...
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # ... and each layer's ratio reads the diffusion joined up to that layer ...
    ("    { var => eval(layer.to_s) },", "    { \"d\" => diode, var => eval(layer.to_s) },"),
    # ... and counts nothing once a diffusion is joined.
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]

# The cumulative property that each rule's category judges.
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def main():
    gds = os.environ["ANTENNA_GDS"]
    top = os.environ["ANTENNA_TOP"]
    report_path = os.environ["ANTENNA_REPORT"]
    threads = os.environ["ANTENNA_THREADS"]
    tolerated = float(os.environ["ANTENNA_TOLERATED"])
    deck_dir = os.path.join(os.environ["KLAYOUT_TECH"], "drc", "rule_decks")
    work = os.path.dirname(os.path.abspath(report_path))
    os.makedirs(work, exist_ok=True)
    lines = []

    def say(line):
        print(line)
        lines.append(line)

    def finish(failures):
        for failure in failures:
            say(f"antenna_gds: FAIL {failure}")
        if not failures:
            say("antenna_gds: PASS no antenna ratio over the tolerance")
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")
        sys.exit(1 if failures else 0)

    # INPUTS
    for path in (gds, os.path.join(deck_dir, "antenna.drc")):
        if not os.path.isfile(path):
            finish([f"input {path} is missing"])
    with open(os.path.join(deck_dir, "antenna.drc")) as kit_deck:
        text = kit_deck.read()
    for old, new in SUBSTITUTIONS:
        if text.count(old) != 1:
            finish([f"the kit's antenna deck holds '{old}' {text.count(old)} times, not once"])
        text = text.replace(old, new)
    # The copy runs from the build folder and reads the kit's rule files where they lie.
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text)
    if count != 1:
        finish([f"the kit's antenna deck sets script_dir {count} times, not once"])
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as strict:
        strict.write(text)

    # RUN
    database = os.path.join(work, "antenna.lyrdb")
    if os.path.exists(database):
        os.remove(database)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={database}", "-rd", f"threads={threads}",
               "-rd", f"log={os.path.join(work, 'antenna_deck.log')}"]
    say("Command: " + " ".join(command))
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "antenna_klayout.log"), "w") as log:
        log.write(run.stdout)
    if run.returncode != 0 or not os.path.isfile(database):
        finish([f"the deck stopped with exit code {run.returncode} (antenna_klayout.log)"])

    # ITEMS
    root = ElementTree.parse(database).getroot()
    categories = [entry.findtext("name") for entry in root.iter("category")]
    judged = [name for name in categories if name and name.startswith("Ant.")]
    if not any(name.startswith("Ant.b_") for name in judged):
        finish(["the report holds no Ant.b category, so the deck did not run its rules"])
    counts = {}
    listed = []
    failures = []
    worst = 0.0
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        multiplicity = int(item.findtext("multiplicity") or "1")
        values = {}
        shape = ""
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:") or text.startswith("box:"):
                shape = text
        counts[category] = counts.get(category, 0) + multiplicity
        rule = category.split("_", 1)
        if rule[0] == "Ant.b" and len(rule) == 2 and rule[1] in METALS:
            key = METALS[rule[1]]
            limit = tolerated
        elif rule[0] == "Ant.d" and len(rule) == 2 and rule[1] in VIAS:
            key = VIAS[rule[1]]
            limit = None
        else:
            failures.append(f"{category} in {cell} at {shape} (x{multiplicity})")
            continue
        if key not in values:
            failures.append(f"{category} in {cell} at {shape}: no {key} value to read")
            continue
        ratio = values[key]
        worst = max(worst, ratio) if rule[0] == "Ant.b" else worst
        line = f"{category} ratio {ratio:.1f} in {cell} at {shape} (x{multiplicity})"
        if limit is None or ratio > limit:
            failures.append(line)
        else:
            listed.append(line)

    say(f"GDS {gds}, top cell {top}")
    say(f"Rules read: {len(judged)} categories; items by category: "
        + (", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"))
    say(f"Worst metal ratio over the rule's 200: {worst:.1f}" if worst else "No metal ratio over the rule's 200")
    for line in listed:
        say(f"Listed, over 200 and within {tolerated:.0f}: {line}")
    finish(failures)


if __name__ == "__main__":
    main()

# ----------------------------------------------------------------------
# plant_faults.py
# Hand-off views with one planted fault each
# ----------------------------------------------------------------------
"""Writes copies of the hand-off LEF, the functional SS timing views
(late and early) and the functional SS constraints into OUT, each with
one fault that a hand-off check must find:

  upper_layer.lef     an obstruction on M8
  wrong_edge.lef      s0_axis_tvalid's pin moved to the south edge
  wrong_size.lef      the macro 1 um wider than the die
  no_direction.lib    m_axis_tready without its direction
  no_setup.lib        frame_start without its setup arc
  truncated.lib       the view cut off halfway
  plain_supply.lib    VDD a plain input pin instead of a pg_pin
  altered_arc.lib     frame_start's rising setup arc 20 ps larger
  altered_early.lib   m_axis_tvalid's earliest rising clock-to-output
                      arrival 20 ps later at every load (early view)
  late_output.sdc     m_axis_tvalid's output delay 50 ps larger
  helper_call.sdc     the port budget helper sourced again

  python3 plant_faults.py --lef LEF --liberty LIB --early-liberty LIB --sdc SDC --out OUT
"""

import argparse
import re
import sys
from pathlib import Path


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"plant_faults: no place found for {what}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--early-liberty", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lef = Path(arguments.lef).read_text()
    liberty = Path(arguments.liberty).read_text()
    early = Path(arguments.early_liberty).read_text()
    sdc = Path(arguments.sdc).read_text()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []

    def write(name, text):
        (out / name).write_text(text)
        written.append(name)

    # Abstract
    write("upper_layer.lef", replace_once(
        lef, r"(\n  OBS\n)", r"\1    LAYER M8 ;\n     RECT  0 0 10 10 ;\n", "the obstruction on M8"))

    def to_south(match):
        return re.sub(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+",
                      lambda rect: f"RECT  {rect.group(1)} 0 {rect.group(2)} 0.24", match.group(0))
    moved = re.sub(r"  PIN s0_axis_tvalid\n.*?  END s0_axis_tvalid\n", to_south, lef, count=1, flags=re.S)
    if moved == lef:
        sys.exit("plant_faults: no place found for the moved pin")
    write("wrong_edge.lef", moved)

    write("wrong_size.lef", replace_once(
        lef, r"SIZE ([\d.]+) BY", lambda match: f"SIZE {float(match.group(1)) + 1:.3f} BY", "the size"))

    # Timing view
    write("no_direction.lib", replace_once(
        liberty, r'(pin\("m_axis_tready"\) \{\n)\s*direction : input;\n', r"\1", "the direction"))

    write("no_setup.lib", replace_once(
        liberty,
        r'(pin\("frame_start"\) \{.*?)timing\(\) \{\s*related_pin : "core_clk";\s*timing_type : setup_rising;'
        r'.*?\n      \}\n',
        r"\1", "the setup arc"))

    write("truncated.lib", liberty[:len(liberty) // 2])

    write("plain_supply.lib", replace_once(
        liberty, r'pg_pin\("VDD"\) \{[^{}]*\}', 'pin("VDD") {\n      direction : input;\n    }', "the VDD pg_pin"))

    def later(match):
        return f'{match.group(1)}{float(match.group(2)) + 20.0:.5f}{match.group(3)}'
    write("altered_arc.lib", replace_once(
        liberty,
        r'(pin\("frame_start"\) \{(?:(?!\n    \}).)*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*'
        r'values\(")([-0-9.]+)("\))',
        later, "frame_start's setup arc"))

    def later_table(match):
        values = ",".join(f"{float(value) + 20.0:.5f}" for value in match.group(2).split(","))
        return f"{match.group(1)}{values}{match.group(3)}"
    write("altered_early.lib", replace_once(
        early,
        r'(pin\("m_axis_tvalid"\) \{(?:(?!\n    \}).)*?timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*'
        r'index_1\("[^"]*"\);\s*values\(")([-0-9.,]+)("\))',
        later_table, "m_axis_tvalid's early clock-to-output arc"))

    # Constraints
    write("late_output.sdc", replace_once(
        sdc,
        r"(set_output_delay )([0-9.]+)( -clock \[get_clocks \{core_clk\}\] -max[^\n]*\[get_ports \{m_axis_tvalid\}\])",
        lambda match: f"{match.group(1)}{float(match.group(2)) + 50.0:.4f}{match.group(3)}",
        "m_axis_tvalid's output delay"))

    write("helper_call.sdc", replace_once(
        sdc, r"(\ncurrent_design zcr\n)", r"\1source /opt/signoff/sdc.tcl\n", "the current_design line"))

    print(f"plant_faults: {len(written)} views written to {out}: {' '.join(written)}")


if __name__ == "__main__":
    main()

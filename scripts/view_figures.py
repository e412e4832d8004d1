#!/usr/bin/env python3
"""Boundary figures of a level's timing models, as the integration notes quote them.

Usage: python3 scripts/view_figures.py LIB [LIB ...]

For each timing model (LEVEL_CORNER.lib, written by flow/scripts/views.tcl) it prints, for the arcs
related to the clock pin clk:
  hold    the range over input pins of each pin's largest hold_rising constraint value
  setup   the range over input pins of each pin's largest setup_rising constraint value
  clk2q   the range over output pins of each pin's largest rising_edge cell_rise or cell_fall value
with the pins at each end, in the model's time unit. A model with no such arc, or a table that does
not parse, stops the script with an error.
"""

import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'values\s*\((.*)\)\s*;', re.S)


def figures(path):
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    unit = unit.group(1) if unit else "unknown unit"
    largest = {"hold_rising": {}, "setup_rising": {}, "rising_edge": {}}
    stack = []
    timing = None
    pending = ""
    for line in text.split("\n"):
        if pending:
            pending += line
            if ");" not in line:
                continue
            line, pending = pending, ""
        elif "values" in line and ");" not in line:
            pending = line
            continue
        group = GROUP.match(line)
        if group:
            stack.append((group.group(1), group.group(2)))
            if group.group(1) == "timing":
                timing = {"related_pin": None, "timing_type": None, "tables": {}}
            continue
        if line.strip().startswith("}"):
            if stack:
                kind, _ = stack.pop()
                if kind == "timing" and timing is not None:
                    pin = next((name for k, name in reversed(stack) if k in ("pin", "bus")), None)
                    kind_of_arc = timing["timing_type"]
                    if pin and timing["related_pin"] == "clk" and kind_of_arc in largest:
                        wanted = ("cell_rise", "cell_fall") if kind_of_arc == "rising_edge" \
                            else ("rise_constraint", "fall_constraint")
                        values = [v for name, table in timing["tables"].items() if name in wanted for v in table]
                        if values:
                            previous = largest[kind_of_arc].get(pin)
                            largest[kind_of_arc][pin] = max(values) if previous is None else max(previous, max(values))
                    timing = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and timing is not None and attribute.group(1) in ("related_pin", "timing_type"):
            timing[attribute.group(1)] = attribute.group(2).strip()
            continue
        values = VALUES.search(line)
        if values and timing is not None and stack:
            table = stack[-1][0]
            numbers = []
            for item in re.findall(r'"([^"]*)"', values.group(1)):
                for number in item.split(","):
                    numbers.append(float(number))
            if not numbers:
                raise SystemExit(f"{path}: empty table {table} in pin {stack}")
            timing["tables"].setdefault(table, []).extend(numbers)
    return unit, largest


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        unit, largest = figures(path)
        for kind, label in (("hold_rising", "hold"), ("setup_rising", "setup"), ("rising_edge", "clk2q")):
            pins = largest[kind]
            if not pins:
                raise SystemExit(f"{path}: no {kind} arc related to clk")
            low = min(pins, key=pins.get)
            high = max(pins, key=pins.get)
            print(f"{path}: {label} {pins[low]:.1f} to {pins[high]:.1f} {unit} over {len(pins)} pins "
                  f"(least {low}, most {high})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==========================================================================
# model_figures.py : clock and port figures of the timing models
# ==========================================================================

import argparse
import os
import re
import sys

CLOCKS = ("clk_core", "clk_fe", "clk_apb")
PORT_GROUPS = (
    ("fe_*",                           lambda name: name.startswith("fe_")),
    ("dec_*",                          lambda name: name.startswith("dec_")),
    ("apb_*",                          lambda name: name.startswith("apb_")),
    ("test_scan_in",                   lambda name: name.startswith("test_scan_in")),
    ("test_scan_out, test_bist_*",     lambda name: name.startswith("test_scan_out")
                                       or name in ("test_bist_done", "test_bist_fail")),
)
LOAD_PF = 0.010


class ModelError(Exception):
    pass


def read_model(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ModelError("cannot read %s: %s" % (path, error.strerror))
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)", text):
        raise ModelError("%s: capacitance is not in pF" % path)
    if not re.search(r'time_unit\s*:\s*"1ns"', text):
        raise ModelError("%s: time is not in ns" % path)

    pins = {}
    parts = re.split(r'\n\s*pin\("([^"]+)"\)\s*\{', text)
    for name, body in zip(parts[1::2], parts[2::2]):
        body = re.split(r"\n\s*bus\(", body)[0]
        arcs = []
        for arc in re.split(r"timing\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind:
                raise ModelError("%s: an arc of pin %s has no timing_type" % (path, name))
            tables = {}
            for table, index, values in re.findall(
                    r"(\w+)\(\w+\)\s*\{\s*(?:index_1\(\"([^\"]*)\"\);)?\s*values\(\"([^\"]*)\"\)", arc):
                tables[table] = ([float(x) for x in index.split(",")] if index else None,
                                 [float(x) for x in values.split(",")])
            arcs.append((kind.group(1), tables))
        pins[name] = arcs
    if not pins:
        raise ModelError("%s: no pins" % path)
    return pins


def value_at(table, load):
    index, values = table
    if index is None:
        return values[0]
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise ModelError("load %g pF is outside the table" % load)


def arc_values(arcs, kind, tables, load=None):
    found = []
    for arc_kind, arc_tables in arcs:
        if arc_kind == kind:
            found += [value_at(arc_tables[table], load) for table in tables if table in arc_tables]
    return found


def group_values(model, match, kind, tables, load=None):
    found = []
    for name, arcs in model.items():
        if match(name):
            found += arc_values(arcs, kind, tables, load)
    return found


def span(low, high):
    return "%.2f to %.2f" % (low, high)


def main():
    parser = argparse.ArgumentParser(description="clock and port figures of the timing models")
    parser.add_argument("views", nargs="?", default="views", help="folder of the three timing models")
    args = parser.parse_args()

    try:
        models = {corner: read_model(os.path.join(args.views, "bhaktapur_eq_%s.lib" % corner))
                  for corner in ("slow", "fast")}

        # Clock insertion
        print("%-30s %-16s %s" % ("clock insertion (ns)", "slow", "fast"))
        for clock in CLOCKS:
            row = []
            for corner in ("slow", "fast"):
                arcs = models[corner].get(clock)
                if arcs is None:
                    raise ModelError("no pin %s in the %s model" % (clock, corner))
                low = arc_values(arcs, "min_clock_tree_path", ("cell_rise", "cell_fall"))
                high = arc_values(arcs, "max_clock_tree_path", ("cell_rise", "cell_fall"))
                if not low or not high:
                    raise ModelError("%s has no insertion in the %s model" % (clock, corner))
                row.append(span(min(low), max(high)))
            print("%-30s %-16s %s" % (clock, row[0], row[1]))
        print()

        # Port timing
        print("%-30s %-12s %-12s %s" % ("port timing (ns)", "setup slow", "hold fast",
                                         "clock to output at %g fF" % (LOAD_PF * 1000)))
        constraint = ("rise_constraint", "fall_constraint")
        delay = ("cell_rise", "cell_fall")
        for label, match in PORT_GROUPS:
            setup = group_values(models["slow"], match, "setup_rising", constraint)
            hold = group_values(models["fast"], match, "hold_rising", constraint)
            fastest = group_values(models["fast"], match, "rising_edge", delay, LOAD_PF)
            slowest = group_values(models["slow"], match, "rising_edge", delay, LOAD_PF)
            if not (setup or slowest):
                raise ModelError("no arcs for %s" % label)
            print("%-30s %-12s %-12s %s" % (
                label,
                "%.2f" % max(setup) if setup else "(output)",
                "%.2f" % max(hold) if hold else "(output)",
                span(min(fastest), max(slowest)) if slowest else "(input)"))
    except ModelError as error:
        print("model_figures: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

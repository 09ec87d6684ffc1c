#!/usr/bin/env python3
"""Power of a sign-off run's instances by kind, in mW, from its power/instances.tsv."""
import argparse
import csv
import sys
import tomllib


def kind_of(instance, cell, memories):
    if cell in memories:
        return "memory " + cell
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock tree buffers"
    if instance.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith("BUF"):
        return "other buffers"
    if cell.startswith(("TAP", "DECAP", "FILL")):
        return "taps and fill"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", default="signoff/planet_p2p.limits.toml",
                        help="limits file whose [power] macro_mw gives each memory's stated power")
    args = parser.parse_args()

    with open(args.limits, "rb") as limits:
        stated_mw = tomllib.load(limits).get("power", {}).get("macro_mw")
    if not stated_mw:
        sys.exit(f"{args.limits}: no [power] macro_mw")

    power = {}
    count = {}
    rows = 0
    with open(args.instances, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"{args.instances}: no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except ValueError:
                sys.exit(f"{args.instances}: line {reader.line_num} has no number: {row['total_w']}")
            kind = kind_of(row["instance"], row["cell"], stated_mw)
            power[kind] = power.get(kind, 0.0) + watts * 1000.0
            count[kind] = count.get(kind, 0) + 1
            rows += 1
    if rows == 0:
        sys.exit(f"{args.instances}: no instances")

    stated = sum(stated_mw[kind.split()[1]] * count[kind] for kind in count if kind.startswith("memory "))
    for kind in sorted(power, key=lambda name: -power[name]):
        print(f"{kind:32s} {count[kind]:8d} {power[kind]:9.2f}")
    print(f"{'stated memory power':32s} {'':8s} {stated:9.2f}")
    print(f"{'total':32s} {rows:8d} {sum(power.values()) + stated:9.2f}")


if __name__ == "__main__":
    main()

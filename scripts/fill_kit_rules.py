import argparse
import glob
import os
import sys

import klayout.rdb as rdb

RULES = [f"M{number}Fil.{rule}" for number in range(1, 6) for rule in ("c", "a2")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--run-dir", required=True)
    arguments = parser.parse_args()

    reports = glob.glob(os.path.join(arguments.run_dir, "*.lyrdb"))
    if len(reports) != 1:
        print(f"FILLER FAIL {arguments.name}: {len(reports)} reports of the kit's filler table in {arguments.run_dir}")
        sys.exit(2)
    database = rdb.ReportDatabase()
    database.load(reports[0])
    counts = {category.name(): category.num_items() for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in counts]
    if missing:
        print(f"FILLER FAIL {arguments.name}: the report has no rule {' '.join(missing)}")
        sys.exit(2)

    print(f"report {reports[0]}")
    for rule in RULES:
        print(f"{rule:10s} {counts[rule]:8d}")
    failing = [rule for rule in RULES if counts[rule]]
    if failing:
        print(f"FILLER FAIL {arguments.name}: {' '.join(failing)}")
        sys.exit(1)
    print(f"FILLER PASS {arguments.name}: no fill shape breaks MFil.c or MFil.a2")


if __name__ == "__main__":
    main()

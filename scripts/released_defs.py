#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys

RECORD = "flow/released_defs.sha256"

# Final DEFs that later work must rebuild byte for byte: both levels of the
# release and of its 148.5 MHz grade. The grade top's frozen start is the
# released top as make rebuilds it.
RELEASED = {
    "warp_lane": "build/flow_lane/results/ihp-sg13g2/warp_lane/base/6_final.def",
    "warp_top": "build/flow_top/results/ihp-sg13g2/warp_top/base/6_final.def",
    "warp_lane_148mhz": "build/grade_148mhz/flow_lane/results/ihp-sg13g2/warp_lane/base/6_final.def",
    "warp_top_148mhz": "build/grade_148mhz/flow_top/results/ihp-sg13g2/warp_top/base/6_final.def",
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write(record, root, release):
    lines = [f"# {release}: final DEFs as make rebuilt them, written by scripts/released_defs.py write"]
    for name, path in RELEASED.items():
        lines.append(f"{digest(root / path)}  {path}  {name}")
    record.write_text("\n".join(lines) + "\n")
    print(f"{record}: {len(RELEASED)} checksums")


def check(record, root):
    if not record.is_file():
        sys.exit(f"RELEASED LAYOUTS FAIL: no record {record}")
    wanted = {}
    for line in record.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("  ", 2)
        if len(fields) != 3 or len(fields[0]) != 64:
            sys.exit(f"RELEASED LAYOUTS FAIL: unreadable line in {record}: {line}")
        wanted[fields[1]] = (fields[0], fields[2])
    if set(wanted) != set(RELEASED.values()):
        sys.exit(f"RELEASED LAYOUTS FAIL: {record} does not name exactly the released DEFs")
    failed = 0
    for path, (expected, name) in wanted.items():
        file = root / path
        if not file.is_file():
            print(f"FAIL {name}: no {path}")
            failed += 1
            continue
        found = digest(file)
        if found == expected:
            print(f"pass {name}: {path} {found[:12]}")
        else:
            print(f"FAIL {name}: {path} is {found[:12]}, recorded {expected[:12]}")
            failed += 1
    if failed:
        sys.exit(f"RELEASED LAYOUTS FAIL: {failed} of {len(wanted)} rebuilt DEFs differ from the release record")
    print(f"RELEASED LAYOUTS PASS: {len(wanted)} rebuilt DEFs equal the release record")


def main():
    parser = argparse.ArgumentParser(description="Record or check the released layouts' final DEFs.")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--record", default=RECORD)
    parser.add_argument("--root", default=".", help="project root that holds build/")
    parser.add_argument("--release", default="release 1.5", help="the release that the record is written at")
    args = parser.parse_args()
    record = pathlib.Path(args.record)
    root = pathlib.Path(args.root)
    if args.action == "write":
        write(record, root, args.release)
    else:
        check(record, root)


if __name__ == "__main__":
    main()

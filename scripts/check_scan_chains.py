#!/usr/bin/env python3
"""Scan chain description read back against the scan flush of the same layout"""
import argparse
import re
import sys

HEADER = "# chain scan_in scan_out clock flops inversions inverted first last"
CLOCKS = ("clk_main", "clk_fabric")
FLUSH_LINE = re.compile(r"chain +(\d+): +(\d+) flops, stitched +(-?\d+), (inverting|not inverting), "
                        r"(\d+) wrong and (\d+) unknown of (\d+) bits: (pass|FAIL)$")
MISSED_LINE = re.compile(r"chain +(\d+): marker never seen")
SUMMARY_LINE = re.compile(r"(\d+) passed, (\d+) failed$")


class ReadError(Exception):
    pass


def read_description(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise ReadError(f"{path}: the first line is not '{HEADER}'")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 9 or not all(fields[i].isdigit() for i in (0, 4, 5)) or fields[6] not in ("yes", "no"):
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        chain = int(fields[0])
        if chain in rows:
            raise ReadError(f"{path}:{number}: chain {chain} twice")
        rows[chain] = dict(scan_in=fields[1], scan_out=fields[2], clock=fields[3], flops=int(fields[4]),
                           inversions=int(fields[5]), inverted=fields[6] == "yes", first=fields[7], last=fields[8])
    if not rows:
        raise ReadError(f"{path}: no chains")
    return rows


def read_stitched(path):
    stitched = {}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.split()
            if len(fields) != 3:
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
            stitched[int(fields[0])] = (int(fields[1]), fields[2] == "1")
    return stitched


def read_flush(path):
    flushed = {}
    summary = None
    with open(path) as file:
        for line in file:
            line = line.strip()
            if match := FLUSH_LINE.match(line):
                flushed[int(match[1])] = dict(flops=int(match[2]), inverted=match[4] == "inverting",
                                              passed=match[8] == "pass")
            elif match := MISSED_LINE.match(line):
                flushed[int(match[1])] = dict(flops=None, inverted=None, passed=False)
            elif match := SUMMARY_LINE.match(line):
                summary = (int(match[1]), int(match[2]))
    if summary is None:
        raise ReadError(f"{path}: no 'N passed, M failed' line, so the flush did not finish")
    return flushed, summary


def chain_faults(chain, row, stitched, flushed):
    if row is None:
        return ["not in the description"]
    faults = []
    for port, name in (("scan_in", f"scan_in[{chain}]"), ("scan_out", f"scan_out[{chain}]")):
        if row[port] != name:
            faults.append(f"{row[port]} in the description, the flush uses {name}")
    if row["clock"] not in CLOCKS:
        faults.append(f"clock {row['clock']}")
    if row["inverted"] != (row["inversions"] % 2 == 1):
        faults.append(f"{row['inversions']} inversions, but inverted is {'yes' if row['inverted'] else 'no'}")
    if stitched is None:
        faults.append("not among the stitched chains of the flush")
    elif stitched != (row["flops"], row["inverted"]):
        faults.append(f"described as {row['flops']} flops, {'inverted' if row['inverted'] else 'not inverted'}, "
                      f"stitched as {stitched[0]}, {'inverted' if stitched[1] else 'not inverted'}")
    if flushed is None:
        faults.append("not in the flush log")
    elif flushed["flops"] is None:
        faults.append("the flush never saw its marker")
    else:
        if flushed["flops"] != row["flops"]:
            faults.append(f"{row['flops']} flops in the description, {flushed['flops']} flushed")
        if flushed["inverted"] != row["inverted"]:
            faults.append(f"inverted {'yes' if row['inverted'] else 'no'} in the description, the flush "
                          f"{'inverts' if flushed['inverted'] else 'does not invert'}")
        if not flushed["passed"]:
            faults.append("failed in the flush")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description", help="kazbek_ed_scan_chains.txt")
    parser.add_argument("stitched", help="chains.txt of the scan flush")
    parser.add_argument("flush_log", help="run.log of the scan flush")
    args = parser.parse_args()

    try:
        rows = read_description(args.description)
        stitched = read_stitched(args.stitched)
        flushed, (flush_passed, flush_failed) = read_flush(args.flush_log)
    except (OSError, ReadError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    passed = failed = 0
    for chain in sorted(set(rows) | set(stitched) | set(flushed)):
        faults = chain_faults(chain, rows.get(chain), stitched.get(chain), flushed.get(chain))
        for fault in faults:
            print(f"FAIL chain {chain}: {fault}")
        if faults:
            failed += 1
        else:
            passed += 1
    if flush_failed or flush_passed != len(flushed):
        print(f"FAIL the flush log ends with {flush_passed} passed, {flush_failed} failed")
        failed += 1
    print(f"{len(rows)} chains read back against the scan flush: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

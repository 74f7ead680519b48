#!/usr/bin/env python3
"""Compare the cells that the late change removed with the names its sign-off configuration excepts."""
import fnmatch
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_eco_except.py CONFIG.toml REMOVED.txt")
    config_path, removed_path = sys.argv[1:]
    with open(config_path, "rb") as config_file:
        config = tomllib.load(config_file)
    try:
        excepted = config["frozen"]["except"]
    except KeyError:
        sys.exit(f"FAIL {config_path} has no [frozen] except list")
    with open(removed_path) as removed_file:
        removed = sorted(line.strip() for line in removed_file if line.strip())

    # every removed cell needs an entry, and every plain name must still be a removed cell
    unlisted = [name for name in removed if not any(fnmatch.fnmatchcase(name, entry) for entry in excepted)]
    plain = [entry for entry in excepted if not any(mark in entry for mark in "*?[")]
    stale = [entry for entry in plain if entry not in removed]

    print(f"{len(removed)} cells removed, {len(excepted)} entries excepted")
    for name in unlisted:
        print(f"  removed but not excepted: {name}")
    for name in stale:
        print(f"  excepted but not removed: {name}")
    if unlisted or stale:
        print(f"FAIL the [frozen] except list of {config_path} does not match the cells the change removed")
        sys.exit(1)
    print("PASS the [frozen] except list names exactly the cells the change removed")


if __name__ == "__main__":
    main()

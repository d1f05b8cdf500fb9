#!/usr/bin/env python3
"""Fails unless the power sources of a sign-off configuration equal those that flow/bumps.py wrote for the final DEF."""

import argparse
import re
import sys


def sources(path):
    """The sources.NET lines of a file, by net."""
    found = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*sources\.(\w+)\s*=\s*(.*\S)\s*$", line)
            if match:
                found[match.group(1)] = re.sub(r"\s+", "", match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--bumps", required=True)
    arguments = parser.parse_args()
    wanted = sources(arguments.bumps)
    given = sources(arguments.config)
    if not wanted:
        print(f"{arguments.bumps}: no sources", file=sys.stderr)
        return 1
    failed = False
    for net, points in sorted(wanted.items()):
        if given.get(net) != points:
            print(f"sources.{net} in {arguments.config} differ from the final DEF's bumps: run make bumps and copy {arguments.bumps}")
            failed = True
        else:
            print(f"sources.{net}: {points.count('[') - 1} feed points, as in the final DEF")
    for net in sorted(set(given) - set(wanted)):
        print(f"sources.{net} in {arguments.config} has no strap in the final DEF")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

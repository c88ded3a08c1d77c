#!/usr/bin/env python3
"""Compare the nets of two DEF files, except the nets that a routing ECO
touched: every other net must keep its connections and its wires."""

import argparse
import sys


def read_nets(path, section):
    """Net name to its whole DEF entry, from one NETS or SPECIALNETS section."""
    nets = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith(section + " "):
                    inside = True
                continue
            if text.startswith("END " + section):
                break
            if text.startswith("- ") and not entry:
                entry = [text]
            elif entry:
                entry.append(text)
            if entry and text.endswith(";"):
                nets[entry[0].split()[1]] = " ".join(entry)
                entry = []
    if not inside:
        raise SystemExit(f"eco_route_check: {path} has no {section} section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--touched", required=True, help="names of the nets routed again, one a line")
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    failed = False
    for section in ("NETS", "SPECIALNETS"):
        before = read_nets(args.before, section)
        after = read_nets(args.after, section)
        kept = [name for name in before if name not in touched]
        missing = [name for name in kept if name not in after]
        changed = [name for name in kept if name in after and after[name] != before[name]]
        print(f"{section}: {len(kept)} nets left alone, {len(changed)} changed, {len(missing)} missing;"
              f" {len(touched & set(before))} routed again")
        for name in (missing + changed)[:10]:
            print(f"  {name}")
        failed |= bool(changed or missing)
    print("eco_route_check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

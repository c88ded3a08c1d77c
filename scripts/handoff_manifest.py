#!/usr/bin/env python3
"""Manifest of the hand-off folder: each view's size, checksum and origin, and the commit."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def file_date(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("entries", nargs="+", help="name|source|database; source 'extracted' or database '-' where none")
    args = parser.parse_args()

    rows = []
    problems = []
    for entry in args.entries:
        fields = entry.split("|")
        if len(fields) != 3:
            problems.append(f"entry {entry!r} is not name|source|database")
            continue
        name, source, database = fields
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{path} is missing or empty")
            continue
        digest = checksum(path)

        # A copy must still match the flow's file, or the flow wrote it again
        # after the copy.
        if source != "extracted":
            if not os.path.isfile(source):
                problems.append(f"{name}: its source {source} is missing")
                continue
            if checksum(source) != digest:
                problems.append(f"{name} differs from {source}; run make handoff again")
                continue

        if database == "-":
            origin, date = "-", "-"
        elif os.path.isfile(database):
            origin, date = database, file_date(database)
        else:
            problems.append(f"{name}: its stage database {database} is missing")
            continue
        rows.append((name, str(os.path.getsize(path)), digest, source, origin, date))

    if problems:
        for problem in problems:
            print(f"handoff: {problem}", file=sys.stderr)
        sys.exit(1)

    header = ("file", "bytes", "sha256", "source", "database", "database date")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    with open(args.out, "w") as out:
        out.write("ZigzagHeron-NMA hand-off\n")
        out.write(f"commit {commit()}\n")
        out.write(f"written {written}\n\n")
        for row in [header] + rows:
            out.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")


if __name__ == "__main__":
    main()

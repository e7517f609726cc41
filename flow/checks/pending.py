#!/usr/bin/env python3
# ============================================================================
# pending.py : rows of the project's own checks in the pending list
# ============================================================================

import argparse
import os
import sys

PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", "pending")
KEY_WIDTH = 39


def read_rows(path):
    with open(path) as handle:
        return handle.read().splitlines()


def key_of(row):
    return row.split(None, 1)[0] if row.strip() and not row.startswith("#") else None


def write_row(key, text, path=PENDING):
    # Own keys carry no colon, so that they never name a check of the sign-off command.
    if ":" in key or not key or any(c.isspace() for c in key):
        raise ValueError(f"bad key '{key}'")
    rows = [row for row in read_rows(path) if key_of(row) != key]
    if text is not None:
        text = " ".join(text.split())
        rows.append(f"{key:<{KEY_WIDTH}}{text}" if len(key) < KEY_WIDTH else f"{key}  {text}")
    # Replaced whole, because a sign-off run may read the list meanwhile.
    scratch = f"{path}.{os.getpid()}"
    with open(scratch, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    os.replace(scratch, path)


def main():
    parser = argparse.ArgumentParser(description="set or clear a row of the pending list")
    parser.add_argument("key")
    parser.add_argument("text", nargs="?", help="the miss and its figure; without it, the row is removed")
    parser.add_argument("--file", default=PENDING)
    arguments = parser.parse_args()
    write_row(arguments.key, arguments.text, arguments.file)


if __name__ == "__main__":
    sys.exit(main())

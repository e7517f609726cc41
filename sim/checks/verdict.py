# ============================================================================
# verdict.py : exit codes, pending rows and reports of own checks
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "checks"))
import pending  # noqa: E402

PASS = 0
MISS = 1
CANNOT_RUN = 2


def write_report(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def finish(key, status, summary, pending_file=None):
    """Print the summary line, set or clear the pending row, and exit."""
    path = pending_file or pending.PENDING
    if pending_file:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        if not os.path.exists(path):
            open(path, "w").close()
    if status == PASS:
        pending.write_row(key, None, path)
        print(f"{key}: PASS {summary}")
    elif status == MISS:
        pending.write_row(key, summary, path)
        print(f"{key}: MISS {summary}")
    else:
        pending.write_row(key, f"cannot run: {summary}", path)
        print(f"{key}: CANNOT RUN {summary}")
    sys.exit(status)


def simulation_status(path):
    """Exit code that the make recipe saved for one simulation, or None."""
    try:
        return int(open(path).read().strip())
    except (OSError, ValueError):
        return None


def assertion_lines(text, pattern):
    """Failed assertions in a simulator log, each with the line after it."""
    if not pattern:
        return []
    lines = text.splitlines()
    found = []
    for index, line in enumerate(lines):
        if re.search(pattern, line):
            following = lines[index + 1].strip() if index + 1 < len(lines) else ""
            found.append(f"{line.strip()} {following}".strip())
    return found


def assertion_place(line):
    """Source file and line of a failed assertion, without the simulator's words."""
    found = re.search(r"([\w/.+-]+\.s?v):(\d+)", line)
    if not found:
        return "an assertion"
    path = os.path.relpath(found.group(1)) if os.path.isabs(found.group(1)) else found.group(1)
    return f"the assertion at {path} line {found.group(2)}"

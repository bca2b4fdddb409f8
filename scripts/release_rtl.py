#!/usr/bin/env python3
"""Compare the RTL with the previous release's, file by file.

tests/release_rtl.sha256 holds the digest of every RTL file of the previous
release, and tests/release_rtl_changed.txt names the files that this release
changes. --write makes the table from a git commit, with a patch applied where
one is given (git and patch are needed then); the check needs neither. It
fails on a named file that equals the previous release's and on every other
file that was changed, added or removed.
"""
import argparse
import hashlib
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "release_rtl.sha256"
CHANGED = ROOT / "tests" / "release_rtl_changed.txt"


def digests(folder):
    return {path.name: hashlib.sha256(path.read_bytes()).hexdigest() for path in sorted(Path(folder).glob("*.v"))}


def write(commit, patch_path):
    with tempfile.TemporaryDirectory() as work:
        archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl"], check=True, capture_output=True)
        subprocess.run(["tar", "-x", "-C", work], input=archive.stdout, check=True)
        if patch_path:
            patch = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{patch_path}"], check=True,
                                   capture_output=True)
            subprocess.run(["patch", "-d", work, "-p1", "--no-backup-if-mismatch"], input=patch.stdout, check=True,
                           capture_output=True)
        table = digests(Path(work) / "rtl")
    source = f"commit {commit} with {patch_path} applied" if patch_path else f"commit {commit}"
    lines = [f"# written by scripts/release_rtl.py --write from {source}"]
    lines += [f"{digest}  {name}" for name, digest in table.items()]
    TABLE.write_text("\n".join(lines) + "\n")
    print(f"wrote {TABLE.relative_to(ROOT)} with {len(table)} files")


def read_lines(path):
    if not Path(path).is_file():
        raise SystemExit(f"FAIL table: {path} is missing")
    return [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]


def read_table(path):
    table = {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"FAIL table: unreadable line in {path}: {line}")
        table[fields[1]] = fields[0]
    if not table:
        raise SystemExit(f"FAIL table: {path} lists no file")
    return table


def read_changed(path, table):
    changed = set()
    for line in read_lines(path):
        name = line.strip()
        if name not in table:
            raise SystemExit(f"FAIL changed: {path} names {name}, which the previous release does not have")
        changed.add(name)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", metavar="COMMIT", help="make the table from this commit")
    parser.add_argument("--patch", help="patch in that commit to apply first")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder to check, rtl/ by default")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--changed", type=Path, default=CHANGED)
    arguments = parser.parse_args()
    if arguments.write:
        write(arguments.write, arguments.patch)
        return 0
    table = read_table(arguments.table)
    changed = read_changed(arguments.changed, table)
    present = digests(arguments.rtl)
    failures = []
    for name in sorted(set(table) | set(present)):
        if name not in present:
            failures.append(f"FAIL {name}: removed")
        elif name not in table:
            failures.append(f"FAIL {name}: added")
        elif name in changed and present[name] == table[name]:
            failures.append(f"FAIL {name}: listed as changed, but equals the previous release's")
        elif name not in changed and present[name] != table[name]:
            failures.append(f"FAIL {name}: changed")
    for line in failures:
        print(line)
    if failures:
        return 1
    same = len(table) - len(changed)
    print(f"release_rtl: {same} RTL files equal the previous release's; changed: {', '.join(sorted(changed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

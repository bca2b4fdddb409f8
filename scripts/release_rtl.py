#!/usr/bin/env python3
"""Compare the RTL with release 1.3's, file by file.

tests/release_1_3_rtl.sha256 holds the digest of every file of release 1.3's
RTL with its patch applied. --write makes it from a git commit and a patch
(git and patch are needed then); the check needs neither, and fails on every
file that was changed, added or removed.
"""
import argparse
import hashlib
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "release_1_3_rtl.sha256"


def digests(folder):
    return {path.name: hashlib.sha256(path.read_bytes()).hexdigest() for path in sorted(Path(folder).glob("*.v"))}


def write(commit, patch_path):
    with tempfile.TemporaryDirectory() as work:
        archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl"], check=True, capture_output=True)
        subprocess.run(["tar", "-x", "-C", work], input=archive.stdout, check=True)
        patch = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{patch_path}"], check=True, capture_output=True)
        subprocess.run(["patch", "-d", work, "-p1", "--no-backup-if-mismatch"], input=patch.stdout, check=True,
                       capture_output=True)
        table = digests(Path(work) / "rtl")
    lines = [f"# written by scripts/release_rtl.py --write from commit {commit} with {patch_path} applied"]
    lines += [f"{digest}  {name}" for name, digest in table.items()]
    TABLE.write_text("\n".join(lines) + "\n")
    print(f"wrote {TABLE.relative_to(ROOT)} with {len(table)} files")


def read_table(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"FAIL table: unreadable line in {path}: {line}")
        table[fields[1]] = fields[0]
    if not table:
        raise SystemExit(f"FAIL table: {path} lists no file")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", metavar="COMMIT", help="make the table from this commit")
    parser.add_argument("--patch", default="eco/rtl.patch", help="patch in that commit, eco/rtl.patch by default")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder to check, rtl/ by default")
    parser.add_argument("--table", type=Path, default=TABLE)
    arguments = parser.parse_args()
    if arguments.write:
        write(arguments.write, arguments.patch)
        return 0
    table = read_table(arguments.table)
    present = digests(arguments.rtl)
    failures = []
    for name in sorted(set(table) | set(present)):
        if name not in present:
            failures.append(f"FAIL {name}: removed")
        elif name not in table:
            failures.append(f"FAIL {name}: added")
        elif present[name] != table[name]:
            failures.append(f"FAIL {name}: changed")
    for line in failures:
        print(line)
    if failures:
        return 1
    print(f"release_rtl: every one of the {len(table)} RTL files equals release 1.3's with its patch")
    return 0


if __name__ == "__main__":
    sys.exit(main())

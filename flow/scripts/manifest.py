# ----------------------------------------------------------------------------
# manifest.py  File list of a hand-off folder, and its check
# ----------------------------------------------------------------------------

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

NAME = "manifest.txt"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


# ---- Writing ----
# The commit is the checkout's HEAD. Tracked files changed since it make
# the tree "modified", which the check rejects, since such a hand-off
# cannot be rebuilt from the commit.
def write(arguments):
    folder = Path(arguments.folder)
    code, commit = git("rev-parse", "HEAD")
    if code:
        sys.exit("manifest: no commit to name")
    changed = git("status", "--porcelain", "--untracked-files=no")[1].splitlines()
    rows = []
    for name in arguments.files:
        path = folder / name
        if not path.is_file():
            sys.exit(f"manifest: no {path}")
        rows.append((name, path.stat().st_size, digest(path)))
    width = max(len(name) for name, _, _ in rows)
    with open(folder / NAME, "w") as handle:
        handle.write(f"design  {arguments.design}\n")
        handle.write(f"cell    {arguments.cell}\n")
        handle.write(f"commit  {commit}\n")
        handle.write(f"tree    {'modified, ' + str(len(changed)) + ' files' if changed else 'clean'}\n")
        handle.write(f"{'file':<{width}}  {'bytes':>12}  sha256\n")
        for name, size, sha in rows:
            handle.write(f"{name:<{width}}  {size:>12}  {sha}\n")
    print(f"manifest: {len(rows)} files, commit {commit[:12]}, tree "
          f"{'modified' if changed else 'clean'}")


# ---- Check ----
def check(arguments):
    folder = Path(arguments.folder)
    faults, header, listed = [], {}, {}
    path = folder / NAME
    if not folder.is_dir():
        print(f"FAIL {'manifest':<16} no folder {folder}")
        return 1
    if not path.is_file():
        faults.append(f"no {path}")
    else:
        lines = path.read_text().splitlines()
        for line in lines[:4]:
            key, _, value = line.partition(" ")
            header[key] = value.strip()
        for line in lines[5:]:
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != 64:
                faults.append(f"unread line: {line}")
                continue
            listed[fields[0]] = (int(fields[1]), fields[2])

    commit = header.get("commit", "")
    if path.is_file() and (len(commit) != 40 or git("cat-file", "-e", commit + "^{commit}")[0]):
        faults.append(f"commit {commit or 'missing'} is not in the repository")
    if path.is_file() and header.get("tree") != "clean":
        faults.append(f"tree {header.get('tree', 'missing')} at {commit[:12]}")
    for name in arguments.files:
        if name not in listed:
            faults.append(f"{name} is not listed")
    for name, (size, sha) in listed.items():
        file = folder / name
        if not file.is_file():
            faults.append(f"{name} is listed but missing")
        elif file.stat().st_size != size:
            faults.append(f"{name} has {file.stat().st_size} bytes, listed {size}")
        elif digest(file) != sha:
            faults.append(f"{name} differs from its listed sha256")
    for file in sorted(folder.iterdir()):
        if file.name != NAME and file.name not in listed:
            faults.append(f"{file.name} is in the folder but not listed")

    if faults:
        print(f"FAIL {'manifest':<16} {len(faults)} faults, first: {faults[0]}")
        for fault in faults[1:20]:
            print(f"INFO {'manifest':<16} {fault}")
        return 1
    print(f"PASS {'manifest':<16} {len(listed)} files as listed, commit {commit[:12]}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("write", "check"):
        sub = commands.add_parser(command)
        sub.add_argument("--folder", required=True)
        sub.add_argument("--files", nargs="+", required=True)
        if command == "write":
            sub.add_argument("--design", required=True)
            sub.add_argument("--cell", required=True)
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# handoff.py  Copy of a level's views with their manifest
# ============================================================================

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

KINDS = {"gds", "lef", "liberty", "netlist", "spef", "sdc", "bumps"}
RECORD_LINE = re.compile(r"^([0-9a-f]{64})  (\S.*)$")
MANIFEST_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+([0-9a-f]{64})\s+(\S+)$")


class Stop(Exception):
    pass


class Mismatch(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *words):
    try:
        done = subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as failure:
        raise Stop(f"git {' '.join(words)} failed in {root}: {failure}")
    return done.stdout


# ----------------------------------------------------------------------------
# Files named on the command line
# ----------------------------------------------------------------------------

def parse_files(entries, root):
    rows = []
    for entry in entries:
        parts = entry.split(":", 2)
        if len(parts) != 3 or parts[0] not in KINDS or not parts[1] or not parts[2]:
            raise Stop(f"cannot read the file entry '{entry}' (kind:view:path, kind one of {sorted(KINDS)})")
        kind, view, source = parts
        if not (root / source).is_file():
            raise Stop(f"{source}: no such file")
        rows.append((kind, view, source))
    names = {}
    for _, _, source in rows:
        other = names.setdefault(Path(source).name, source)
        if other != source:
            raise Stop(f"{other} and {source} would share the name {Path(source).name}")
    return rows


# ----------------------------------------------------------------------------
# Views that a stage was built from
# ----------------------------------------------------------------------------

def read_manifest(path):
    if not path.is_file():
        raise Stop(f"{path}: no manifest")
    rows = []
    for line in path.read_text().splitlines():
        found = MANIFEST_ROW.match(line)
        if found:
            rows.append(found.groups())
    if not rows:
        raise Stop(f"{path}: no file rows")
    return rows


def read_record(path):
    if not path.is_file():
        raise Stop(f"{path}: no stage record")
    hashes = {}
    for line in path.read_text().splitlines():
        found = RECORD_LINE.match(line)
        if found:
            hashes[found.group(2)] = found.group(1)
    if not hashes:
        raise Stop(f"{path}: no hashed files")
    return hashes


# A record names its inputs by their path from the checkout's root, which is
# the source column of the manifest.
def check_built_with(manifest, records):
    lines = []
    faults = []
    for record_path, hashes in records:
        matched = []
        for kind, view, name, digest, source in manifest:
            if source in hashes and name not in matched:
                if hashes[source] != digest:
                    faults.append(f"{source}: {record_path} was built from sha256 {hashes[source][:16]}, "
                                  f"the hand-off holds {digest[:16]}")
                matched.append(name)
        if not matched:
            faults.append(f"{record_path} names none of the handed-off views")
        lines.append(f"built with   {record_path}: {' '.join(matched) if matched else 'none'}")
    if faults:
        raise Mismatch("\n".join(faults))
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="checkout that made the files")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", action="append", default=[], help="kind:view:path from the root")
    parser.add_argument("--views", help="manifest of the hand-off that the stages below took views from")
    parser.add_argument("--built-with", action="append", default=[], help="stage record of this level")
    args = parser.parse_args()

    try:
        root = Path(args.root).resolve()
        if not args.run.strip():
            raise Stop(f"{args.level}: no run name for the manifest")
        if not args.file:
            raise Stop(f"{args.level}: no files to hand off")
        rows = parse_files(args.file, root)
        out = root / args.out
        if out.exists():
            shutil.rmtree(out)

        checked = []
        if args.built_with:
            if not args.views:
                raise Stop("stage records given without the manifest of the views they took")
            records = [(record, read_record(root / record)) for record in args.built_with]
            checked = check_built_with(read_manifest(root / args.views), records)

        commit = git(root, "rev-parse", "HEAD").strip()
        describe = git(root, "describe", "--always", "--dirty", "--abbrev=12").strip()
        changed = [line[3:] for line in git(root, "status", "--porcelain", "--untracked-files=no").splitlines()]

        out.mkdir(parents=True)
        table = []
        for kind, view, source in rows:
            copy = out / Path(source).name
            if not copy.exists():
                shutil.copyfile(root / source, copy)
            digest = sha256(root / source)
            if sha256(copy) != digest:
                raise Stop(f"{copy}: the copy differs from {source}")
            table.append((kind, view, copy.name, digest, source))
    except Stop as stop:
        print(f"error: {stop}")
        return 2
    except Mismatch as mismatch:
        print(f"FAIL  {args.level}: the views handed off are not those the stages were built from")
        for line in str(mismatch).splitlines():
            print(f"      {line}")
        return 1

    tree = "clean" if not changed else f"dirty, {len(changed)} tracked files changed: {' '.join(changed)}"
    lines = [f"# Hand-off of {args.level}",
             f"level        {args.level}",
             f"run          {args.run.strip()}",
             f"commit       {commit}",
             f"describe     {describe}",
             f"tree         {tree}",
             *checked,
             "",
             f"{'kind':<8} {'view':<6} {'file':<22} {'sha256':<64} source"]
    lines += [f"{kind:<8} {view:<6} {name:<22} {digest} {source}" for kind, view, name, digest, source in table]
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

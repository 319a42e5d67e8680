#!/usr/bin/env python3
"""Sources of the base layout."""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, action="append",
                        help="difference from the current sources to the base's, applied in the order given")
    parser.add_argument("--out", required=True, help="folder for the base's sources, below the project")
    parser.add_argument("--manifest", help="hashes of the base's sources, which the copies must have")
    parser.add_argument("--design", default="design.json", help="description of the design to point at the copies")
    parser.add_argument("--flow-patch", help="difference from the current layout scripts to a release's")
    parser.add_argument("--flow-manifest", help="hashes of that release's layout scripts")
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out)
    prefix = out.as_posix().rstrip("/") + "/"

    # Copy the current sources with new dates, so that make sees the copies as newer than their stamp
    for name in ("rtl", "tb", "faults"):
        shutil.rmtree(out / name, ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)
    shutil.copytree(root / "rtl", out / "rtl", copy_function=shutil.copy)
    # The pending list is the project's, not a source of the release
    shutil.copytree(root / "tb", out / "tb", ignore=shutil.ignore_patterns("pending"), copy_function=shutil.copy)
    for description in sorted(root.glob("design*.json")):
        shutil.copy(description, out / description.name)

    # Apply the differences
    for patch in args.patch:
        print(f"applying {patch} in {out}")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(root / patch)], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "FAILED" in result.stdout or "Reversed" in result.stdout:
            sys.exit(f"FAIL {patch} does not apply: {result.stderr.strip()}")

    # Compare the copies with the release's hashes
    if args.manifest:
        check_manifest(root, out, args.manifest)

    # Point the description at the copies
    design = json.load(open(out / args.design))

    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
    design["model"] = prefix + design["model"]
    for name in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not Path(name).is_file():
            sys.exit(f"FAIL {name} is missing after the patch")
    json.dump(design, open(out / args.design, "w"), indent=2)

    # Point the fault patches at the copies
    (out / "faults").mkdir()
    for fault in sorted((root / "tests" / "faults").glob("*.patch")):
        text = fault.read_text()
        moved = re.sub(r"^(---|\+\+\+) ([ab])/(rtl|tb)/", lambda m: f"{m.group(1)} {m.group(2)}/{prefix}{m.group(3)}/",
                       text, flags=re.M)
        if moved == text:
            sys.exit(f"FAIL {fault.name} names no file under rtl/ or tb/")
        (out / "faults" / fault.name).write_text(moved)

    print(f"base sources: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {out}")

    if args.flow_patch:
        release_flow(root, out, Path(args.flow_patch), Path(args.flow_manifest))


def check_manifest(root, out, manifest):
    checked = 0
    for line in open(root / manifest):
        if line.startswith("#") or not line.strip():
            continue
        digest, name = line.split()
        if not name.startswith(("rtl/", "tb/")):
            continue
        copy = out / name
        if not copy.is_file() or hashlib.sha256(copy.read_bytes()).hexdigest() != digest:
            sys.exit(f"FAIL {copy} differs from the release's {name}")
        checked += 1
    extra = [p for p in list((out / "rtl").iterdir()) + list((out / "tb").iterdir())
             if f"{p.parent.name}/{p.name}" not in open(root / manifest).read()]
    if extra or checked == 0:
        sys.exit(f"FAIL the copies hold files the release lacks: {extra}")
    print(f"base sources: {checked} files equal the release's")


def release_flow(root, out, patch, manifest):
    """Recover a release's layout scripts in OUT/flow and check them against its hashes."""
    hashes = {}
    for line in open(root / manifest):
        if line.startswith("#") or not line.strip():
            continue
        digest, name = line.split()
        if not name.startswith("flow/"):
            sys.exit(f"FAIL {manifest} names {name}, which is not a layout script")
        hashes[name] = digest
    if not hashes:
        sys.exit(f"FAIL {manifest} names no layout script")

    # Copy the current scripts that the release has
    shutil.rmtree(out / "flow", ignore_errors=True)
    (out / "flow").mkdir(parents=True)
    for name in hashes:
        if (root / name).is_file():
            shutil.copy(root / name, out / name)

    # Apply the difference, where there is one
    text = (root / patch).read_text()
    if re.search(r"^--- ", text, flags=re.M):
        print(f"applying {patch} in {out}")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(root / patch)], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "FAILED" in result.stdout or "Reversed" in result.stdout:
            sys.exit(f"FAIL the patch does not apply: {result.stderr.strip()}")
    else:
        print(f"{patch} holds no difference: the layout scripts are the release's")

    # Compare with the release's hashes, both ways
    for name, digest in hashes.items():
        copy = out / name
        if not copy.is_file() or hashlib.sha256(copy.read_bytes()).hexdigest() != digest:
            sys.exit(f"FAIL {copy} differs from the release's {name}")
    extra = sorted(p.name for p in (out / "flow").iterdir() if f"flow/{p.name}" not in hashes)
    if extra:
        sys.exit(f"FAIL the recovered layout scripts hold files the release lacks: {extra}")
    print(f"release layout scripts: {len(hashes)} files equal the release's, in {out / 'flow'}")


if __name__ == "__main__":
    main()

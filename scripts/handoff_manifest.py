#!/usr/bin/env python3
"""Manifest of the hand-off folder: size, checksum, build stage and commit
of every file."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast", "typ")
MODES = ("func", "shift", "capture", "mbist")


class ManifestFailed(Exception):
    pass


def git(*arguments, binary=False):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise ManifestFailed(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout if binary else result.stdout.decode()


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def expected_files(top_build):
    """Each hand-off file with the stage that made it and that stage's stamp.
    A top built by the kernel read ECO in its own folder gives its products
    and views from there."""
    top_eco = Path(top_build).name != "eaves_dhr"
    files = {}
    for level in ("eaves_recon", "eaves_dhr"):
        stage = ("finish", f"build/{level}/finish.inputs")
        if level == "eaves_dhr" and top_eco:
            stage = ("kernel-read-eco", f"{top_build}/eco.inputs")
        for name in ["final.gds", "final.v"] + [f"final_{corner}.spef" for corner in CORNERS]:
            files[f"{level}/{name}"] = stage
        for mode in MODES:
            files[f"{level}/sdc/{mode}.sdc"] = ("handoff", f"build/{level}/handoff.inputs")
    views = {"eaves_recon": ("abstract", "build/eaves_recon/abstract.inputs"),
             "eaves_dhr": ("views", f"{top_build}/views.inputs")}
    for level, stage in views.items():
        files[f"{level}/{level}.lef"] = stage
        for corner in CORNERS:
            files[f"{level}/{level}_{corner}.lib"] = stage
    return files


class History:
    def __init__(self):
        self.order = {commit: index for index, commit in enumerate(git("rev-list", "--topo-order", "HEAD").split())}
        self.found = {}

    def introduced(self, path, digest):
        """The newest commit whose copy of path has this digest."""
        key = (path, digest)
        if key not in self.found:
            self.found[key] = None
            for commit in git("log", "--format=%H", "--", path).split():
                try:
                    content = git("show", f"{commit}:{path}", binary=True)
                except ManifestFailed:
                    continue
                if sha256(content) == digest:
                    self.found[key] = commit
                    break
        return self.found[key]


def stage_commit(stamp, history):
    """The earliest commit at which every recorded input held, and whether
    the inputs still hold now."""
    path = ROOT / stamp
    if not path.is_file():
        raise ManifestFailed(f"stamp missing: {stamp}")
    commits, current, uncommitted = [], True, False
    entries = [line.split(None, 1) for line in path.read_text().splitlines()
               if re.match(r"[0-9a-f]{64}\s", line)]
    if not entries:
        raise ManifestFailed(f"{stamp}: no input hashes")
    for digest, name in entries:
        name = name.strip()
        source = Path(name) if Path(name).is_absolute() else ROOT / name
        now = sha256(source.read_bytes()) if source.is_file() else None
        current &= now == digest
        try:
            relative = source.resolve().relative_to(ROOT)
        except ValueError:
            continue
        # Another stage's product, such as the partition's GDS in the top's
        # finish stamp, has a row of its own and no commit
        if relative.parts[0] == "build":
            continue
        commit = history.introduced(str(relative), digest)
        if commit is None:
            uncommitted = True
        else:
            commits.append(commit)
    if uncommitted:
        return "uncommitted", current
    if not commits:
        return "none", current
    return min(commits, key=lambda commit: history.order.get(commit, 1 << 30))[:12], current


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--top-build", default="build/eaves_dhr", help="folder of the top's final products")
    args = parser.parse_args()

    folder = ROOT / args.handoff
    output = folder / "MANIFEST.txt"
    try:
        head = git("rev-parse", "HEAD").strip()
        dirty = bool(git("status", "--porcelain", "--untracked-files=no").strip())
        files = expected_files(args.top_build)
        present = {str(path.relative_to(folder)) for path in folder.rglob("*")
                   if path.is_file() and path != output}
        missing = sorted(set(files) - present)
        unknown = sorted(present - set(files))
        if missing:
            raise ManifestFailed(f"missing from the hand-off: {', '.join(missing)}")
        if unknown:
            raise ManifestFailed(f"files that no stage accounts for: {', '.join(unknown)}")
        history = History()
        stages = {}
        rows = []
        for name in sorted(files):
            stage, stamp = files[name]
            if stamp not in stages:
                stages[stamp] = stage_commit(stamp, history)
            commit, current = stages[stamp]
            data = (folder / name).read_bytes()
            rows.append([name, str(len(data)), sha256(data), stage, commit, "yes" if current else "no"])
    except ManifestFailed as error:
        print(f"handoff_manifest: FAIL {error}")
        sys.exit(1)

    widths = [max(len(row[column]) for row in rows) for column in range(6)]
    lines = [f"# Generated by scripts/handoff_manifest.py (make handoff) at commit {head[:12]}"
             f"{' with uncommitted changes' if dirty else ''}. Do not edit.",
             "# commit: the earliest commit at which every input that the stage's stamp records was as built;"
             " current: whether they all still are",
             "# " + " ".join(title.ljust(width) for title, width in
                             zip(["path", "bytes", "sha256", "stage", "commit", "current"], widths)).rstrip()]
    lines += ["  " + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    output.write_text("\n".join(lines) + "\n")
    stale = sorted({row[3] for row in rows if row[5] == "no"})
    print(f"handoff_manifest: {len(rows)} files in {args.handoff}/MANIFEST.txt"
          + (f"; built from inputs that have changed since: {', '.join(stale)}" if stale else ""))


if __name__ == "__main__":
    main()

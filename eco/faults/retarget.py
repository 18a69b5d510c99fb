#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# retarget.py  Release 1.3 bench faults moved onto the patched copy
# ----------------------------------------------------------------------------

import pathlib
import shutil
import subprocess
import sys
import tempfile
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
COPY = pathlib.Path("build/eco/src")
CONFIG = ROOT / "signoff/tnr.toml"
OUT = ROOT / "eco/faults"


def fail(message):
    print(f"retarget.py: {message}", file=sys.stderr)
    sys.exit(1)


def bench_faults():
    faults = tomllib.loads(CONFIG.read_text()).get("fault", [])
    patches = [fault["patch"] for fault in faults if fault.get("fails") == "bench"]
    if not patches:
        fail(f"no bench faults in {CONFIG.relative_to(ROOT)}")
    return patches


def description(text):
    lines = []
    for line in text.splitlines():
        if line.startswith("--- "):
            break
        lines.append(line)
    return "\n".join(lines).strip()


# The release 1.3 patch is applied to a copy of the patched RTL, and the
# result is written as a diff against it. A patch that needs an offset or
# fuzz there thus comes out with exact context.
def retarget(patch):
    source = ROOT / patch
    if not source.is_file():
        fail(f"{patch} is missing")
    text = source.read_text()
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        shutil.copytree(ROOT / COPY / "rtl", work / "rtl")
        result = subprocess.run(["patch", "-p1", "-d", str(work), "--no-backup-if-mismatch", "-i", str(source)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply to {COPY}/rtl:\n{result.stdout}{result.stderr}")
        moved = "offset" in result.stdout or "fuzz" in result.stdout
        body = ""
        for file in sorted((ROOT / COPY / "rtl").glob("*.sv")):
            name = f"{COPY}/rtl/{file.name}"
            diff = subprocess.run(["diff", "-u", "--label", f"a/{name}", "--label", f"b/{name}",
                                   str(file), str(work / "rtl" / file.name)],
                                  capture_output=True, text=True)
            if diff.returncode > 1:
                fail(f"diff of {name} failed: {diff.stderr}")
            body += diff.stdout
        if {f.name for f in (work / "rtl").iterdir()} != {f.name for f in (ROOT / COPY / "rtl").iterdir()}:
            fail(f"{patch} adds or removes a file")
    if not body:
        fail(f"{patch} changes nothing in {COPY}/rtl")
    name = pathlib.Path(patch).stem
    target = OUT / f"base_{name}.patch"
    target.write_text(f"generated from {patch} by eco/faults/retarget.py\n{description(text)}\n\n{body}")

    # The new patch must apply from the root, as the fault check applies it.
    # It is tried on a copy, because patch follows no symbolic link in a path
    # and build may be one.
    with tempfile.TemporaryDirectory() as folder:
        shutil.copytree(ROOT / COPY, pathlib.Path(folder) / COPY)
        check = subprocess.run(["patch", "-p1", "--dry-run", "-d", folder, "-i", str(target)],
                               capture_output=True, text=True)
    if check.returncode != 0 or "offset" in check.stdout or "fuzz" in check.stdout:
        fail(f"{target.relative_to(ROOT)} does not apply cleanly:\n{check.stdout}{check.stderr}")
    print(f"{target.relative_to(ROOT)}: {'context moved, regenerated' if moved else 'same context'}")


def main():
    if not (ROOT / COPY / "design.json").is_file():
        fail(f"{COPY} is missing; run make eco-src first")
    for patch in bench_faults():
        retarget(patch)


if __name__ == "__main__":
    main()

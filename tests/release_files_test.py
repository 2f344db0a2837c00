#!/usr/bin/env python3
"""Release file lists against a rebuilt tree: alike, a stream with new dates, and changed files"""

import pathlib
import shutil
import struct
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "release_files.py"


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def stream(minute, x):
    """A one-rectangle GDS stream written at a given minute."""
    date = struct.pack(">12H", 2026, 12, 21, 10, minute, 0, 2026, 12, 21, 10, minute, 0)
    return b"".join([
        record(0x0002, struct.pack(">H", 600)),
        record(0x0102, date),
        record(0x0206, b"TEST"),
        record(0x0305, bytes(16)),
        record(0x0502, date),
        record(0x0606, b"TOP1"),
        record(0x0800),
        record(0x0D02, struct.pack(">H", 1)),
        record(0x0E02, struct.pack(">H", 0)),
        record(0x1003, struct.pack(">10i", 0, 0, x, 0, x, 5, 0, 5, 0, 0)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


def files_txt(folder):
    lines = ["# Hand-off files of lvl, written by make files: bytes, MD5, path"]
    for name in ("lvl.gds", "lvl.lib"):
        path = folder / "build" / "lvl" / "final" / name
        digest = subprocess.run(["md5sum", str(path)], capture_output=True, text=True).stdout.split()[0]
        lines.append(f"{path.stat().st_size} {digest} build/lvl/final/{name}")
    (folder / "build" / "lvl" / "final" / "files.txt").write_text("\n".join(lines) + "\n")


def build(folder, gds, lib):
    final = folder / "build" / "lvl" / "final"
    final.mkdir(parents=True, exist_ok=True)
    (final / "lvl.gds").write_bytes(gds)
    (final / "lvl.lib").write_text(lib)
    files_txt(folder)


# Each case: the rebuilt stream and library, the exit code and a line it must print
CASES = [
    ("alike", stream(1, 10), "library (lvl) {}\n", 0, "same: build/lvl/final/lvl.gds"),
    ("new dates", stream(7, 10), "library (lvl) {}\n", 0, "same but for the stream's dates: build/lvl/final/lvl.gds"),
    ("wider shape", stream(7, 11), "library (lvl) {}\n", 1, "FAIL: build/lvl/final/lvl.gds differs"),
    ("other view", stream(1, 10), "library (lvl) { }\n", 1, "FAIL: build/lvl/final/lvl.lib differs"),
    ("cut stream", stream(7, 10)[:-4], "library (lvl) {}\n", 1, "no end of library"),
]


def main():
    failed = 0
    work = pathlib.Path(tempfile.mkdtemp(prefix="release_files_test"))
    try:
        # The release as listed
        release = work / "release"
        build(release, stream(1, 10), "library (lvl) {}\n")
        lists = work / "lists"
        lists.mkdir()
        subprocess.run([sys.executable, str(SCRIPT), "write", "--release", "test", "--root", str(release),
                        "--build", str(release / "build"), "--out", str(lists), "lvl"], check=True, capture_output=True)
        for name, gds, lib, code, line in CASES:
            print(f"release_files_test: running '{name}'")
            rebuilt = work / name.replace(" ", "_")
            build(rebuilt, gds, lib)
            result = subprocess.run([sys.executable, str(SCRIPT), "compare", "--lists", str(lists), "--root", str(rebuilt),
                                     "--build", str(rebuilt / "build"), "lvl"], capture_output=True, text=True)
            if result.returncode == code and line in result.stdout + result.stderr:
                print(f"release_files_test: exit {code} with '{line}' as expected")
            else:
                print(result.stdout + result.stderr)
                print(f"release_files_test: FAIL, exit {result.returncode}, wanted {code} and '{line}'")
                failed += 1
    finally:
        shutil.rmtree(work)
    print(f"release_files_test: {len(CASES) - failed} of {len(CASES)} cases as expected")
    print(f"release_files_test: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

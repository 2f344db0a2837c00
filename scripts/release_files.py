"""Hand-off file lists of a release: write them, or compare a build with them

A list is the level's files.txt as make writes it (bytes, MD5, path), with
one more line for each GDS stream: its MD5 with the stream's dates set to
zero. A rebuilt file matches when size and MD5 agree, and a rebuilt stream
also when only its dates differ.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds_dates


def read_list(path):
    """Files by path: (bytes, MD5), and stream contents by path."""
    files = {}
    contents = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "content":
            contents[words[2]] = words[1]
        elif len(words) == 3:
            files[words[2]] = (words[0], words[1])
        else:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
    return files, contents


def write(args):
    for level in args.levels:
        source = os.path.join(args.build, level, "final", "files.txt")
        files, _ = read_list(source)
        out_path = os.path.join(args.out, f"{level}_files.txt")
        with open(out_path, "w") as out:
            out.write(f"# Hand-off files of {level} in {args.release}, from make files, with the MD5 of each GDS\n")
            out.write("# stream with its dates set to zero; written by scripts/release_files.py write\n")
            for line in open(source):
                if not line.startswith("#"):
                    out.write(line)
            for path in files:
                if path.endswith(".gds"):
                    digest = gds_dates.content_md5(os.path.join(args.root, path))
                    out.write(f"content {digest} {path}\n")
        print(f"release_files: {out_path}: {len(files)} files")


def content_of(path):
    try:
        return gds_dates.content_md5(path)
    except (OSError, ValueError) as error:
        print(f"release_files: {error}")
        return None


def compare(args):
    failed = 0
    for level in args.levels:
        expected, contents = read_list(os.path.join(args.lists, f"{level}_files.txt"))
        built, _ = read_list(os.path.join(args.build, level, "final", "files.txt"))
        for path, (size, md5) in expected.items():
            if path not in built:
                print(f"release_files: {level}: FAIL: {path} was not rebuilt")
                failed += 1
            elif built[path] == (size, md5):
                print(f"release_files: {level}: same: {path}")
            elif path in contents and content_of(os.path.join(args.root, path)) == contents[path]:
                print(f"release_files: {level}: same but for the stream's dates: {path}")
            else:
                print(f"release_files: {level}: FAIL: {path} differs ({built[path][0]} bytes, MD5 {built[path][1]})")
                failed += 1
        for path in built:
            if path not in expected:
                print(f"release_files: {level}: FAIL: {path} is not in the list")
                failed += 1
    print(f"release_files: {'FAIL' if failed else 'PASS'}: {failed} files differ")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--release", required=True)
    writer.add_argument("--out", required=True)
    comparer = commands.add_parser("compare")
    comparer.add_argument("--lists", required=True)
    for command in (writer, comparer):
        command.add_argument("--root", default=".", help="folder that the lists' paths start from")
        command.add_argument("--build", default="build")
        command.add_argument("levels", nargs="+")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())

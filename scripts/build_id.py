#!/usr/bin/env python3
# Build identifier from git's tree hashes

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

FOLDERS = ("constraints", "flow", "rtl")
ROOT = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


class BuildIdError(Exception):
    pass


def git(*arguments, index=None, text_input=None):
    environment = dict(os.environ)
    if index is not None:
        environment["GIT_INDEX_FILE"] = index
    result = subprocess.run(["git", *arguments], cwd=ROOT, env=environment, input=text_input,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise BuildIdError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def identify():
    if shutil.which("git") is None:
        raise BuildIdError("git not found, so the build has no identifier")
    try:
        top = git("rev-parse", "--show-toplevel")
    except BuildIdError as error:
        raise BuildIdError(f"{ROOT} is not in a git repository ({error})")
    if os.path.realpath(top) != ROOT:
        raise BuildIdError(f"the repository's top is {top}, not the tree of this script, {ROOT}")
    for folder in FOLDERS:
        if not os.path.isdir(os.path.join(ROOT, folder)):
            raise BuildIdError(f"{folder} is missing from {ROOT}")

    # hash the folders as they are on disk through a temporary index
    with tempfile.TemporaryDirectory(prefix="build_id.") as scratch:
        index = os.path.join(scratch, "index")
        git("add", "--", *FOLDERS, index=index)
        trees = {folder: git("write-tree", f"--prefix={folder}/", index=index) for folder in FOLDERS}

    # join them into one tree
    listing = "".join(f"040000 tree {trees[folder]}\t{folder}\n" for folder in FOLDERS)
    tree = git("mktree", text_input=listing)

    # compare with the commit
    committed = {folder: git("rev-parse", f"HEAD:{folder}") for folder in FOLDERS}
    differ = [folder for folder in FOLDERS if trees[folder] != committed[folder]]
    return trees, tree, differ


def main():
    parser = argparse.ArgumentParser(description="Print BUILD_ID and BUILD_FLAGS of the sources on disk.")
    parser.add_argument("--format", choices=("text", "tcl", "yosys", "verilator", "shell"), default="text",
                        help="tcl: set commands for flow/synth.tcl, yosys: read_slang options, "
                             "verilator: -G options one a line, shell: NAME=value lines")
    parser.add_argument("--invert", action="store_true",
                        help="invert every bit of the identifier and the flags (placement check)")
    args = parser.parse_args()

    try:
        trees, tree, differ = identify()
    except BuildIdError as error:
        print(f"build_id: {error}", file=sys.stderr)
        return 1

    build_id = int(tree[:8], 16)
    build_flags = 1 if differ else 0
    for folder in FOLDERS:
        print(f"build_id: {folder} tree {trees[folder]}", file=sys.stderr)
    state = "differ from HEAD in " + ", ".join(differ) if differ else "equal HEAD"
    print(f"build_id: tree {tree}, BUILD_ID {build_id:08x}, BUILD_FLAGS {build_flags}, sources {state}",
          file=sys.stderr)
    if args.invert:
        build_id ^= 0xFFFF_FFFF
        build_flags ^= 0b11
        print(f"build_id: inverted, BUILD_ID {build_id:08x}, BUILD_FLAGS {build_flags}", file=sys.stderr)

    build_id_literal = f"32'h{build_id:08x}"
    build_flags_literal = f"2'b{build_flags:02b}"
    if args.format == "tcl":
        print(f"set build_id {build_id_literal}")
        print(f"set build_flags {build_flags_literal}")
    elif args.format == "yosys":
        print(f"-G BUILD_ID={build_id_literal} -G BUILD_FLAGS={build_flags_literal}")
    elif args.format == "verilator":
        print(f"-GBUILD_ID={build_id_literal}")
        print(f"-GBUILD_FLAGS={build_flags_literal}")
    elif args.format == "shell":
        print(f"BUILD_ID={build_id:08x}")
        print(f"BUILD_FLAGS={build_flags}")
    else:
        print(f"{build_id:08x} {build_flags}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

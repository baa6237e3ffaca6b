#!/usr/bin/env python3
# Build identity of a bitstream
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

# A build from uncommitted changes, or from outside a git checkout, carries
# this value. ecppack's own default of 0 means that no identity was packed.
UNCOMMITTED = 0xFFFFFFFF
USERCODE_LINE = re.compile(r"^bitstream: set USERCODE to 0x([0-9a-fA-F]{8})$")


def usercode_of(commit):
    if not re.fullmatch(r"[0-9a-f]{40}", commit or ""):
        return UNCOMMITTED
    return int(commit[:8], 16)


def checkout_commit(root):
    # Return the commit of the checkout at root, or None with uncommitted changes
    def git(*arguments):
        result = subprocess.run(["git", "-C", root, "--no-optional-locks", *arguments], capture_output=True,
                                text=True)
        return result.stdout.strip() if result.returncode == 0 else None

    top = git("rev-parse", "--show-toplevel")
    if top is None or os.path.realpath(top) != os.path.realpath(root):
        return None
    changes = git("status", "--porcelain")
    if changes is None or changes:
        return None
    return git("rev-parse", "HEAD")


def read_usercode(bitstream):
    # Decode the whole bitstream, so that a bad CRC fails as well
    with tempfile.TemporaryDirectory(prefix="identity-") as scratch:
        result = subprocess.run(["ecpunpack", "-v", bitstream, os.path.join(scratch, "image.config")],
                                capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0:
        return None, f"ecpunpack failed with status {result.returncode}: {(lines or ['no output'])[-1]}"
    found = [int(match.group(1), 16) for match in map(USERCODE_LINE.match, lines) if match]
    if len(found) != 1:
        return None, f"ecpunpack reported {len(found)} USERCODE commands, expected 1"
    return found[0], ""


def main():
    parser = argparse.ArgumentParser(description="Check that a bitstream's USERCODE names its commit")
    parser.add_argument("bitstream")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--commit", help="full hash of the commit the bitstream was built from")
    source.add_argument("--stamp", help="release stamp of the stage that built the bitstream")
    args = parser.parse_args()

    def fail(message):
        print(f"identity: FAIL, {args.bitstream}: {message}")
        return 1

    # Take the commit from the caller or from the stamp of the build
    commit = args.commit
    if args.stamp:
        try:
            with open(args.stamp) as handle:
                stamp = json.load(handle)
        except (OSError, ValueError) as error:
            return fail(f"cannot read the stamp {args.stamp}: {error}")
        if stamp.get("dirty", True):
            return fail(f"built on {stamp.get('commit', 'no commit')} with uncommitted changes")
        commit = stamp.get("commit")
    if not re.fullmatch(r"[0-9a-f]{40}", commit or ""):
        return fail(f"{commit!r} is not a full commit hash")

    if not os.path.isfile(args.bitstream):
        return fail("no such file")
    usercode, problem = read_usercode(args.bitstream)
    if usercode is None:
        return fail(problem)
    if usercode != usercode_of(commit):
        return fail(f"USERCODE 0x{usercode:08x}, expected 0x{usercode_of(commit):08x} for commit {commit}")

    with open(args.bitstream, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    print(f"identity: PASS, {args.bitstream} USERCODE 0x{usercode:08x}, commit {commit}, SHA-256 {digest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

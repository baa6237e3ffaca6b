#!/usr/bin/env python3
# Flash file with a working and a golden image
import argparse
import hashlib
import json
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "syn"))
from check_identity import (GOLDEN, build_word, digest, judge, read_fill, read_image,  # noqa: E402
                            stamp_commit)

# Assumed board figures, derived in Hand-off, Flash layout
FLASH_SIZE = 0x400000
GOLDEN_ADDRESS = 0x1E0000
PAGE = 0x100
SECTOR = 0x10000
JUMP_ADDRESS = FLASH_SIZE - PAGE

HANDOFF = os.path.join(ROOT, "doc", "handoff.rst")

# The jump command follows the TinyFPGA Bootloader's ECP5 jump command
# generator, whose description states that it was corrected from a dual-boot
# file of the vendor tool. Its opcode is 0x7E, not the 0xFE of the technical
# note, and the Hand-off marks it as assumed.
JUMP_HEAD = b"\xff" * 18 + b"\xbd\xb3" + b"\xff" * 4 + b"\x7e\x00\x00\x00" + b"\x03"
JUMP_TAIL = b"\xff" * 18

# ecppack starts every bitstream file with this header comment mark
BITSTREAM_START = b"\xff\x00"


def jump_page(target):
    command = JUMP_HEAD + target.to_bytes(3, "big") + JUMP_TAIL
    return command + b"\xff" * (PAGE - len(command))


def jump_target(page):
    # Return the golden address that a jump page names, or None and the reason
    if page == b"\xff" * len(page):
        return None, "the last page is blank, no jump command"
    head, tail = len(JUMP_HEAD), len(JUMP_HEAD) + 3
    if page[:head] != JUMP_HEAD or page[tail:] != JUMP_TAIL + b"\xff" * (PAGE - tail - len(JUMP_TAIL)):
        return None, f"the last page holds no jump command: {page[:tail + 2].hex()}"
    return int.from_bytes(page[head:tail], "big"), ""


def assemble(working, golden, golden_address=GOLDEN_ADDRESS, flash_size=FLASH_SIZE, jump=None):
    # Place both images and the jump command in an erased flash
    jump_address = flash_size - PAGE
    data = bytearray(b"\xff" * flash_size)
    data[0:len(working)] = working
    data[golden_address:golden_address + len(golden)] = golden
    data[jump_address:] = jump_page(golden_address if jump is None else jump)
    return bytes(data[:flash_size])


def document_layout(path=HANDOFF):
    # Read the Flash layout table of the Hand-off, one list-table row per region
    with open(path) as handle:
        text = handle.read()
    start = text.find(".. list-table:: Flash layout")
    if start < 0:
        raise ValueError(f"no Flash layout table in {path}")
    cells = []
    for line in text[start:].splitlines()[1:]:
        if line and not line.startswith(" "):
            break
        found = re.match(r"^   (\*)? +- (.*)$", line)
        if found:
            if found.group(1):
                cells.append([])
            if not cells:
                raise ValueError(f"unparsed Flash layout line: {line!r}")
            cells[-1].append(found.group(2).strip())
        elif line.strip() and not line.strip().startswith(":"):
            raise ValueError(f"unparsed Flash layout line: {line!r}")
    if not cells or cells[0][:3] != ["Region", "Address", "Size (bytes)"]:
        raise ValueError("the Flash layout table has no Region, Address, Size (bytes) header")
    layout = {}
    for row in cells[1:]:
        try:
            layout[row[0]] = (int(row[1], 16), int(row[2].replace(",", "")))
        except (IndexError, ValueError):
            raise ValueError(f"Flash layout row not understood: {row}")
    wanted = ["Working image", "Golden image", "Jump command"]
    if list(layout) != wanted:
        raise ValueError(f"Flash layout rows {list(layout)}, expected {wanted}")
    return layout


def flash_images(path, fill=None):
    # Read both images out of a flash file by the documented layout
    with open(path, "rb") as handle:
        data = handle.read()
    layout = document_layout()
    fill = fill or read_fill()
    images = []
    for name, golden, region in (("working", False, "Working image"), ("golden", True, "Golden image")):
        start, size = layout[region]
        with tempfile.NamedTemporaryFile(prefix=f"flash-{name}-", suffix=".bit") as scratch:
            slot = data[start:start + size]
            scratch.write(slot)
            scratch.flush()
            facts = read_image(scratch.name, fill)
        if not slot.startswith(BITSTREAM_START):
            facts["problem"] = (f"no bitstream starts at 0x{start:06x}" +
                                (f", {facts['problem']}" if facts["problem"] else ""))
        extent = len(slot.rstrip(b"\xff"))
        facts["address"], facts["extent"], facts["slot"] = start, extent, size
        images.append((name, golden, facts, hashlib.sha256(data[start:start + extent]).hexdigest()))
    return images


def check(path, commit=None, sources=None):
    # Return the problems of a flash file, printing what was found. With the
    # source bitstreams given, each slot must hold its file and nothing else.
    problems = []
    try:
        layout = document_layout()
    except (OSError, ValueError) as error:
        return [f"the Hand-off's flash layout cannot be read: {error}"]
    with open(path, "rb") as handle:
        data = handle.read()
    working_start, working_size = layout["Working image"]
    golden_start, golden_size = layout["Golden image"]
    jump_start, jump_size = layout["Jump command"]

    # Check the layout itself
    flash_size = jump_start + jump_size
    if len(data) != flash_size:
        problems.append(f"{len(data):,} bytes, the layout gives a {flash_size:,}-byte flash")
    if working_start != 0 or working_size != golden_start or golden_start + golden_size != jump_start:
        problems.append("the documented regions do not follow each other from address 0")
    if golden_start % SECTOR:
        problems.append(f"the golden image at 0x{golden_start:06x} is not on a {SECTOR // 1024} kB boundary")
    if jump_size != PAGE or jump_start != len(data) - PAGE:
        problems.append(f"the jump command at 0x{jump_start:06x} is not the flash's last page")
    if problems:
        return problems

    # Read the jump command
    target, problem = jump_target(data[jump_start:])
    if target is None:
        problems.append(problem)
    elif target != golden_start:
        problems.append(f"the jump command names 0x{target:06x}, the golden image is at 0x{golden_start:06x}")
    else:
        print(f"flash: jump command at 0x{jump_start:06x} to 0x{target:06x}", flush=True)

    # Read both images, which must agree on their commit
    images = flash_images(path)
    words = {}
    for name, golden, facts, image_digest in images:
        if facts["problem"]:
            problems.append(f"{name} image at 0x{facts['address']:06x}: {facts['problem']}")
            continue
        size = f"{facts['extent']:,} bytes up to its last programmed byte"
        if sources:
            with open(sources[name], "rb") as handle:
                source = handle.read()
            start, end = facts["address"], facts["address"] + facts["slot"]
            if data[start:start + len(source)] != source or data[start + len(source):end].strip(b"\xff"):
                problems.append(f"{name} image at 0x{start:06x}: the slot does not hold exactly {sources[name]}")
                continue
            size = f"{len(source):,} bytes of {sources[name]}"
            image_digest = hashlib.sha256(source).hexdigest()
        words[name] = facts["build"]
        expected = build_word(commit, golden) if commit else facts["build"] & ~GOLDEN | (GOLDEN if golden else 0)
        problem = judge(facts, expected)
        if not commit and facts["build"] >> 4 in (0, build_word(None) >> 4):
            problem = ", ".join(filter(None, [problem, f"BUILD 0x{facts['build']:08x} names no commit"]))
        if problem:
            problems.append(f"{name} image at 0x{facts['address']:06x}: {problem}")
            continue
        print(f"flash: {name} image at 0x{facts['address']:06x}, {size}, slot {facts['slot']:,} bytes, "
              f"IDCODE 0x{facts['idcode']:08x}, USERCODE 0x{facts['usercode']:08x}, BUILD 0x{facts['build']:08x}, "
              f"boot address 0x{facts['bootaddr']:06x}, SHA-256 {image_digest}", flush=True)
    if len(words) == 2 and words["golden"] != words["working"] | GOLDEN:
        problems.append(f"golden BUILD 0x{words['golden']:08x} is not the working BUILD 0x{words['working']:08x} "
                        f"with the golden bit")
    return problems


def build(working_path, golden_path, output):
    # Assemble a flash file, refusing an image that does not fit its slot
    with open(working_path, "rb") as handle:
        working = handle.read()
    with open(golden_path, "rb") as handle:
        golden = handle.read()
    for name, image, room in (("working", working, GOLDEN_ADDRESS), ("golden", golden, JUMP_ADDRESS - GOLDEN_ADDRESS)):
        if len(image) > room:
            return f"the {name} image has {len(image):,} bytes, its slot {room:,}"
        if not image.startswith(BITSTREAM_START):
            return f"the {name} image does not start as an ecppack bitstream"
        print(f"flash: {name} image, {len(image):,} bytes of its {room:,}-byte slot "
              f"({100 * len(image) / room:.1f} %)", flush=True)
    if GOLDEN_ADDRESS % SECTOR:
        return f"the golden address 0x{GOLDEN_ADDRESS:06x} is not on a {SECTOR // 1024} kB boundary"
    data = assemble(working, golden)
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "wb") as handle:
        handle.write(data)
    record = {"flash_size": FLASH_SIZE, "golden_address": GOLDEN_ADDRESS, "jump_address": JUMP_ADDRESS,
              "working_bytes": len(working), "golden_bytes": len(golden),
              "working_sha256": hashlib.sha256(working).hexdigest(),
              "golden_sha256": hashlib.sha256(golden).hexdigest(),
              "sha256": hashlib.sha256(data).hexdigest()}
    with open(os.path.splitext(output)[0] + ".json", "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"flash: wrote {output}, {len(data):,} bytes, golden image at 0x{GOLDEN_ADDRESS:06x}, "
          f"jump command at 0x{JUMP_ADDRESS:06x}", flush=True)
    return ""


def main():
    parser = argparse.ArgumentParser(description="Assemble or check a flash file of a working and a golden image")
    parser.add_argument("stage", choices=["build", "check"])
    parser.add_argument("--variant", choices=["a", "b"], help="take both images from build/syn/V/seed1")
    parser.add_argument("--working", help="working image bitstream")
    parser.add_argument("--golden", help="golden image bitstream")
    parser.add_argument("--out", help="flash file, default build/flash/V/flash.bin")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--commit", help="full hash of the commit that both images must carry")
    source.add_argument("--stamp", help="release stamp of the stage that built the images")
    args = parser.parse_args()

    run = os.path.join(ROOT, "build", "syn", args.variant, "seed1") if args.variant else None
    output = args.out or (os.path.join(ROOT, "build", "flash", args.variant, "flash.bin") if args.variant else None)
    if output is None:
        parser.error("give --variant or --out")

    if args.stage == "build":
        working = args.working or (run and os.path.join(run, "image.bit"))
        golden = args.golden or (run and os.path.join(run, "golden.bit"))
        if not working or not golden:
            parser.error("give --variant or both --working and --golden")
        missing = [path for path in (working, golden) if not os.path.isfile(path)]
        if missing:
            print(f"flash: FAIL, no bitstream {', '.join(missing)}; place and route the image first")
            return 1
        problem = build(working, golden, output)
        if problem:
            print(f"flash: FAIL, {problem}")
            return 1
        return 0

    # Check a flash file against the documented layout and its commit
    commit, problem = (args.commit, "") if not args.stamp else stamp_commit(args.stamp)
    if problem:
        print(f"flash: FAIL, {problem}")
        return 1
    if not os.path.isfile(output):
        print(f"flash: FAIL, no flash file {output}")
        return 1
    print(f"flash: checking {output}" + (f" against commit {commit}" if commit else ""), flush=True)
    sources = None
    if args.working or args.golden or run:
        sources = {"working": args.working or os.path.join(run, "image.bit"),
                   "golden": args.golden or os.path.join(run, "golden.bit")}
        missing = [path for path in sources.values() if not os.path.isfile(path)]
        if missing:
            print(f"flash: FAIL, no bitstream {', '.join(missing)} to compare with")
            return 1
    problems = check(output, commit, sources)
    for problem in problems:
        print(f"flash: FAIL, {problem}")
    if problems:
        return 1
    print(f"flash: PASS, {output}, {os.path.getsize(output):,} bytes, SHA-256 {digest(output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

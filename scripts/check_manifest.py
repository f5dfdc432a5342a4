#!/usr/bin/env python3
"""Compares a hand-off folder with the manifest committed for its release."""

import argparse
import hashlib
import os
import re
import sys

# GDS record types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE_RECORDS = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
DATE_BYTES = 24

ENTRY = re.compile(r"^(\S+)\s+(\d+)\s+([0-9a-f]{64})$")
UNDATED_TITLE = "GDS records without the dates of BGNLIB and BGNSTR"


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def undated_gds(path):
    """Record count and sha256 of a GDS whose BGNLIB and BGNSTR dates are zeroed."""
    try:
        with open(path, "rb") as stream:
            data = bytearray(stream.read())
    except OSError as error:
        raise Unreadable(str(error))
    size = len(data)
    position = 0
    records = 0
    last = None
    while position < size:
        if position + 4 > size:
            raise Unreadable(f"a record header is cut off at byte {position}")
        length = data[position] << 8 | data[position + 1]
        kind = data[position + 2]
        if length < 4 or length % 2:
            raise Unreadable(f"the record at byte {position} has length {length}")
        if position + length > size:
            raise Unreadable(f"the record at byte {position} runs {position + length - size} bytes past the end")
        if records == 0 and kind != HEADER:
            raise Unreadable("it does not begin with a HEADER record")
        if records == 1 and kind != BGNLIB:
            raise Unreadable("its second record is not BGNLIB")
        if kind in DATE_RECORDS:
            if length - 4 != DATE_BYTES:
                raise Unreadable(f"the {DATE_RECORDS[kind]} record at byte {position} holds {length - 4} bytes, "
                                 f"{DATE_BYTES} expected")
            data[position + 4:position + length] = bytes(DATE_BYTES)
        records += 1
        last = kind
        position += length
        if kind == ENDLIB:
            break

    if last != ENDLIB:
        raise Unreadable("it ends without an ENDLIB record")
    # Padding after ENDLIB is allowed, but only zeros
    if any(data[position:]):
        raise Unreadable(f"{size - position} bytes after ENDLIB are not padding")
    return records, hashlib.sha256(data).hexdigest()


def read_manifest(path):
    files = {}
    undated = {}
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                section = None
                continue
            if text.split() == ["file", "bytes", "sha256"]:
                section = files
                continue
            if text == UNDATED_TITLE:
                section = undated
                continue
            if section is None:
                continue
            match = ENTRY.match(text)
            if not match:
                raise ValueError(f"{path} line {number} is not read: {text}")
            name, count, digest = match.groups()
            if name in section:
                raise ValueError(f"{path} line {number} lists {name} twice")
            section[name] = (int(count), digest)
    if not files:
        raise ValueError(f"{path} lists no file")
    for name in undated:
        if name not in files:
            raise ValueError(f"{path} gives the undated GDS of {name}, which it does not list")
    for name in files:
        if name.endswith(".gds") and name not in undated:
            raise ValueError(f"{path} gives no undated sha256 of {name}")
    return files, undated


def check(folder, manifest, release):
    try:
        files, undated = read_manifest(manifest)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        return [f"cannot read the manifest of release {release}: {error}"], 0

    failures = []
    if not os.path.isdir(folder):
        return [f"{folder} is no hand-off folder"], 0
    present = set(os.listdir(folder))

    # A folder without its own MANIFEST has not passed the hand-off's checks
    if "MANIFEST" not in present:
        failures.append(f"{folder} has no MANIFEST, so its hand-off did not finish")
    for name in sorted(present - set(files) - {"MANIFEST"}):
        failures.append(f"{name} is in {folder} but not in the manifest")
    for name in sorted(set(files) - present):
        failures.append(f"{name} is in the manifest but not in {folder}")

    for name, (size, digest) in files.items():
        path = os.path.join(folder, name)
        if name not in present:
            continue
        if not os.path.isfile(path):
            failures.append(f"{name} is not a file")
            continue
        actual = sha256(path)
        if actual == digest:
            print(f"check_manifest: {name} has the manifest's sha256")
            continue
        if name not in undated:
            failures.append(f"{name} has sha256 {actual[:16]}... ({os.path.getsize(path)} bytes), "
                            f"the manifest {digest[:16]}... ({size} bytes)")
            continue
        try:
            records, undated_digest = undated_gds(path)
        except Unreadable as error:
            failures.append(f"{name} is not a readable GDS: {error}")
            continue
        wanted_records, wanted_digest = undated[name]
        if undated_digest != wanted_digest:
            failures.append(f"{name} differs from the manifest's GDS beyond its BGNLIB and BGNSTR dates "
                            f"({records} records against {wanted_records}, undated sha256 "
                            f"{undated_digest[:16]}... against {wanted_digest[:16]}...)")
            continue
        print(f"check_manifest: {name} differs only in its BGNLIB and BGNSTR dates ({records} records)")
    return failures, len(files)


def write_manifest(folder, out):
    """The folder's MANIFEST with the undated sha256 of each GDS, as committed for a release."""
    source = os.path.join(folder, "MANIFEST")
    try:
        text = open(source).read()
    except OSError as error:
        sys.exit(f"check_manifest: FAIL cannot read {source}: {error}")
    entries = [match.groups() for match in (ENTRY.match(line.strip()) for line in text.splitlines()) if match]
    if not entries:
        sys.exit(f"check_manifest: FAIL {source} lists no file")
    lines = [text.rstrip("\n"), "", UNDATED_TITLE]
    width = max(len(name) for name, _, _ in entries)
    for name, _, digest in entries:
        if not name.endswith(".gds"):
            continue
        if sha256(os.path.join(folder, name)) != digest:
            sys.exit(f"check_manifest: FAIL {name} in {folder} is not the GDS that {source} lists")
        try:
            records, digest = undated_gds(os.path.join(folder, name))
        except Unreadable as error:
            sys.exit(f"check_manifest: FAIL {name} is not a readable GDS: {error}")
        lines.append(f"{name:<{width}} {records:>12}  {digest}")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"check_manifest: wrote {out} from {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("manifest", nargs="?", help="manifest committed for the release")
    parser.add_argument("--release", default="", help="release named in the messages")
    parser.add_argument("--write", metavar="OUT",
                        help="write the manifest to commit from the folder's MANIFEST and its GDS instead")
    arguments = parser.parse_args()

    if arguments.write:
        write_manifest(arguments.folder, arguments.write)
        return 0
    if not arguments.manifest:
        parser.error("the manifest is needed unless --write is given")

    release = arguments.release or os.path.basename(os.path.normpath(arguments.folder))
    if not os.path.isfile(arguments.manifest):
        print(f"check_manifest: FAIL no manifest committed for release {release} at {arguments.manifest}")
        return 1
    failures, count = check(arguments.folder, arguments.manifest, release)
    for failure in failures:
        print(f"check_manifest: FAIL {failure}")
    if failures:
        print(f"check_manifest: {arguments.folder} does not match the manifest of release {release}, "
              f"{len(failures)} failure{'s' if len(failures) != 1 else ''}")
        return 1
    print(f"check_manifest: pass, the {count} files of {arguments.folder} match the manifest of release {release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

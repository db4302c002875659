#!/usr/bin/env python3
"""SHA-256 digests of final layouts (DEF and GDS), written to a table and compared against one.

The GDS writer stamps every library and structure header (BGNLIB, BGNSTR) with the time of writing, so two streams
of the same layout written at different times differ in those date fields only. Each GDS therefore gets two digests:
one of the file as it is, and one of the stream with those date fields set to zero. A DEF gets the first only.

  layout_digest.py write --config signoff/gb_tile.toml ... -o TABLE   digests of each configuration's [files] def and gds
  layout_digest.py compare TABLE                                     the same files now, against the table

compare passes when every DEF's digest equals the table's and every GDS's date-masked digest does; it names each file
whose raw digest differs too (dates only, then). A missing file, a table row that cannot be read, or a stream that
ends inside a record fails.
"""

import argparse
import hashlib
import struct
import sys
import tomllib
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
DATE_BYTES = 24  # two dates of six 2-byte integers each


class StreamError(Exception):
    pass


def raw_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def masked_digest(path):
    """Digest of a GDS stream with the dates of BGNLIB and BGNSTR records zeroed; also the number of records masked."""
    data = bytearray(Path(path).read_bytes())
    at = 0
    masked = 0
    end = len(data)
    while at < end:
        if at + 4 > end:
            raise StreamError(f"{path}: stream ends inside a record header at byte {at}")
        length, kind = struct.unpack_from(">HB", data, at)
        if length == 0:
            # Padding after ENDLIB is zeros
            if any(data[at:]):
                raise StreamError(f"{path}: record of length 0 at byte {at}")
            break
        if length < 4 or at + length > end:
            raise StreamError(f"{path}: record at byte {at} of length {length} runs past the end ({end})")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise StreamError(f"{path}: header record at byte {at} has length {length}, not {4 + DATE_BYTES}")
            data[at + 4:at + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            masked += 1
        at += length
    if masked == 0:
        raise StreamError(f"{path}: no library or structure header, so not a GDS stream")
    return hashlib.sha256(data).hexdigest(), masked


def config_files(config):
    with open(config, "rb") as file:
        settings = tomllib.load(file)
    name = Path(config).stem
    variables = settings.get("vars", {})
    files = settings.get("files", {})
    found = []
    for kind in ("def", "gds"):
        if kind not in files:
            raise SystemExit(f"layout_digest: {config} has no [files] {kind}")
        path = files[kind]
        for key, value in variables.items():
            path = path.replace(f"${key}", str(value))
        found.append((name, kind, path))
    return found


def digest_row(name, kind, path):
    if not Path(path).is_file():
        raise FileNotFoundError(path)
    raw = raw_digest(path)
    masked = masked_digest(path)[0] if kind == "gds" else "-"
    return [name, kind, path, raw, masked]


def write(args):
    rows = []
    for config in args.config:
        for name, kind, path in config_files(config):
            rows.append(digest_row(name, kind, path))
    header = [
        "# Digests of the final layouts, written by scripts/layout_digest.py write; do not edit.",
        f"# {args.note}" if args.note else None,
        "# configuration\tkind\tpath\tsha256\tsha256_dates_masked",
    ]
    text = "\n".join([line for line in header if line] + ["\t".join(row) for row in rows]) + "\n"
    Path(args.output).write_text(text)
    for row in rows:
        print(f"layout_digest: {row[0]} {row[1]} {row[3][:16]} masked {row[4][:16]}")
    print(f"layout_digest: wrote {len(rows)} rows to {args.output}")
    return 0


def read_table(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("def", "gds") or len(fields[3]) != 64 or \
                (fields[1] == "gds" and len(fields[4]) != 64):
            raise SystemExit(f"layout_digest: {path} line {number} is not a digest row: {line!r}")
        rows.append(fields)
    if not rows:
        raise SystemExit(f"layout_digest: {path} holds no digest row")
    return rows


def compare(args):
    failures = 0
    rows = read_table(args.table)
    for name, kind, path, raw, masked in rows:
        label = f"{name} {kind} {path}"
        try:
            now = digest_row(name, kind, path)
        except FileNotFoundError:
            print(f"layout_digest: FAIL {label}: missing")
            failures += 1
            continue
        except StreamError as error:
            print(f"layout_digest: FAIL {label}: {error}")
            failures += 1
            continue
        if kind == "def":
            if now[3] == raw:
                print(f"layout_digest: equal {label}: sha256 {raw[:16]}, bit for bit")
            else:
                print(f"layout_digest: FAIL {label}: sha256 {now[3][:16]}, the table has {raw[:16]}")
                failures += 1
        else:
            if now[4] != masked:
                print(f"layout_digest: FAIL {label}: dates-masked sha256 {now[4][:16]}, the table has {masked[:16]}")
                failures += 1
            elif now[3] == raw:
                print(f"layout_digest: equal {label}: sha256 {raw[:16]}, bit for bit")
            else:
                print(f"layout_digest: equal {label} but for the writer's dates: dates-masked sha256 {masked[:16]}; "
                      f"sha256 {now[3][:16]}, the table has {raw[:16]}")
    print(f"layout_digest: {len(rows) - failures} of {len(rows)} layouts equal, {failures} differ or are missing")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--config", action="append", required=True)
    writer.add_argument("--note", default="")
    writer.add_argument("-o", "--output", required=True)
    comparer = commands.add_parser("compare")
    comparer.add_argument("table")
    args = parser.parse_args()
    try:
        return write(args) if args.command == "write" else compare(args)
    except StreamError as error:
        print(f"layout_digest: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

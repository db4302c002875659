"""Tests of scripts/layout_digest.py on small streams and tables, bad ones included."""

import struct
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("layout_digest.py")


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def stream(date=(2026, 12, 25, 10, 35, 0), x=100):
    dates = struct.pack(">12h", *date, *date)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),             # HEADER
        record(0x01, 0x02, dates),                              # BGNLIB
        record(0x02, 0x06, b"LIB\x00"),                         # LIBNAME
        record(0x05, 0x02, dates),                              # BGNSTR
        record(0x06, 0x06, b"TOP\x00"),                         # STRNAME
        record(0x08, 0x00),                                     # BOUNDARY
        record(0x10, 0x03, struct.pack(">4i", 0, 0, x, 0)),     # XY
        record(0x11, 0x00),                                     # ENDEL
        record(0x07, 0x00),                                     # ENDSTR
        record(0x04, 0x00),                                     # ENDLIB
    ]) + bytes(6)


def run(*args, cwd):
    return subprocess.run([sys.executable, str(SCRIPT), *args], cwd=cwd, capture_output=True, text=True)


def setup(tmp_path):
    (tmp_path / "lay").mkdir()
    (tmp_path / "lay/top.def").write_text("DESIGN top ;\nEND DESIGN\n")
    (tmp_path / "lay/top.gds").write_bytes(stream())
    (tmp_path / "top.toml").write_text('[vars]\nstage = "lay"\n[files]\ndef = "$stage/top.def"\ngds = "$stage/top.gds"\n')
    result = run("write", "--config", "top.toml", "-o", "table.tsv", cwd=tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    return tmp_path


def test_same_files_are_equal(tmp_path):
    setup(tmp_path)
    result = run("compare", "table.tsv", cwd=tmp_path)
    assert result.returncode == 0, result.stdout
    assert "2 of 2 layouts equal" in result.stdout
    assert result.stdout.count("bit for bit") == 2


def test_other_dates_pass_and_are_named(tmp_path):
    setup(tmp_path)
    (tmp_path / "lay/top.gds").write_bytes(stream(date=(2027, 1, 2, 3, 4, 5)))
    result = run("compare", "table.tsv", cwd=tmp_path)
    assert result.returncode == 0, result.stdout
    assert "but for the writer's dates" in result.stdout


def test_moved_shape_fails(tmp_path):
    setup(tmp_path)
    (tmp_path / "lay/top.gds").write_bytes(stream(x=101))
    result = run("compare", "table.tsv", cwd=tmp_path)
    assert result.returncode == 1
    assert "FAIL top gds" in result.stdout


def test_changed_def_fails(tmp_path):
    setup(tmp_path)
    (tmp_path / "lay/top.def").write_text("DESIGN top ;\nCOMPONENTS 0 ;\nEND DESIGN\n")
    result = run("compare", "table.tsv", cwd=tmp_path)
    assert result.returncode == 1
    assert "FAIL top def" in result.stdout


def test_missing_file_fails(tmp_path):
    setup(tmp_path)
    (tmp_path / "lay/top.gds").unlink()
    result = run("compare", "table.tsv", cwd=tmp_path)
    assert result.returncode == 1
    assert "missing" in result.stdout


def test_truncated_stream_fails(tmp_path):
    setup(tmp_path)
    (tmp_path / "lay/top.gds").write_bytes(stream()[:-20])
    result = run("compare", "table.tsv", cwd=tmp_path)
    assert result.returncode == 1
    assert "runs past the end" in result.stdout or "inside a record" in result.stdout


def test_bad_table_row_fails(tmp_path):
    setup(tmp_path)
    table = tmp_path / "table.tsv"
    table.write_text(table.read_text() + "top\tgds\tlay/top.gds\tabc\t-\n")
    result = run("compare", "table.tsv", cwd=tmp_path)
    assert result.returncode != 0
    assert "not a digest row" in result.stdout + result.stderr


def test_empty_table_fails(tmp_path):
    (tmp_path / "table.tsv").write_text("# nothing\n")
    result = run("compare", "table.tsv", cwd=tmp_path)
    assert result.returncode != 0

"""Tests of scripts/compare_builds.py on small build folders written here.

Each test writes two build folders with the stage-result paths that the
script reads, and runs the script on them: equal contents and writer dates
alone must compare equal (exit 0); a changed byte, a changed GDS record that
is not a date, or a file present on one side only must fail it (exit 1).
"""
import shutil
import struct
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "compare_builds.py"


def gds_record(kind, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, 0) + payload


def gds(date_seed, name=b"TOP\x00"):
    date = struct.pack(">12H", *([date_seed] * 12))
    return b"".join((
        gds_record(0x00, struct.pack(">H", 600)),   # HEADER
        gds_record(0x01, date),                      # BGNLIB (dated)
        gds_record(0x02, b"LIB\x00"),                # LIBNAME
        gds_record(0x05, date),                      # BGNSTR (dated)
        gds_record(0x06, name),                      # STRNAME
        gds_record(0x07),                            # ENDSTR
        gds_record(0x04),                            # ENDLIB
    ))


def write_build(root, date_seed, spef_date, lib_date):
    results = root / "sme" / "results" / "asap7" / "sme" / "base"
    results.mkdir(parents=True)
    (results / "6_final.odb").write_bytes(b"odb\x00\x01\x02")
    (results / "6_final.gds").write_bytes(gds(date_seed))
    (results / "6_final.spef").write_bytes(
        b'*SPEF "IEEE 1481-1998"\n*DATE "' + spef_date + b'"\n*D_NET n1 0.1\n')
    views = root / "sme_partition" / "views"
    views.mkdir(parents=True)
    (views / "sme_partition_slow.lib").write_bytes(
        b'library (x) {\n  date : "' + lib_date + b'" ;\n  cell (y) { }\n}\n')
    return results


def compare(first, second):
    run = subprocess.run([sys.executable, str(SCRIPT), str(first), str(second)],
                         capture_output=True, text=True)
    return run.returncode, run.stdout


def test_dates_alone_compare_equal(tmp_path):
    write_build(tmp_path / "a", 1, b"Mon Dec 21", b"2026-12-21")
    write_build(tmp_path / "b", 2, b"Tue Dec 22", b"2026-12-22")
    status, out = compare(tmp_path / "a", tmp_path / "b")
    assert status == 0, out
    assert "4 files, 0 differ" in out


def test_changed_database_byte_fails(tmp_path):
    write_build(tmp_path / "a", 1, b"d", b"d")
    results = write_build(tmp_path / "b", 1, b"d", b"d")
    (results / "6_final.odb").write_bytes(b"odb\x00\x01\x03")
    status, out = compare(tmp_path / "a", tmp_path / "b")
    assert status == 1, out
    assert "DIFF" in out and "6_final.odb" in out


def test_changed_gds_structure_fails(tmp_path):
    write_build(tmp_path / "a", 1, b"d", b"d")
    results = write_build(tmp_path / "b", 1, b"d", b"d")
    (results / "6_final.gds").write_bytes(gds(1, name=b"TOQ\x00"))
    status, out = compare(tmp_path / "a", tmp_path / "b")
    assert status == 1, out
    assert "6_final.gds" in out


def test_changed_spef_body_fails(tmp_path):
    write_build(tmp_path / "a", 1, b"d", b"d")
    results = write_build(tmp_path / "b", 1, b"e", b"d")
    spef = results / "6_final.spef"
    spef.write_bytes(spef.read_bytes().replace(b"0.1", b"0.2"))
    status, out = compare(tmp_path / "a", tmp_path / "b")
    assert status == 1, out


def test_file_on_one_side_fails(tmp_path):
    write_build(tmp_path / "a", 1, b"d", b"d")
    results = write_build(tmp_path / "b", 1, b"d", b"d")
    shutil.copy(results / "6_final.odb", results / "5_route.odb")
    status, out = compare(tmp_path / "a", tmp_path / "b")
    assert status == 1, out
    assert "ONLY" in out


def test_empty_folder_fails(tmp_path):
    write_build(tmp_path / "a", 1, b"d", b"d")
    (tmp_path / "b").mkdir()
    status, out = compare(tmp_path / "a", tmp_path / "b")
    assert status == 1, out

"""Tests of flow/stage_key.py on small input files written here."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STAGE_KEY = ROOT / "flow/stage_key.py"


def stage_key(key, *arguments):
    result = subprocess.run([sys.executable, str(STAGE_KEY), str(key), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def inputs(folder):
    folder.mkdir(exist_ok=True)
    (folder / "top.sv").write_text("module top;\nendmodule\n")
    (folder / "table.hex").write_bytes(bytes(range(256)))
    return [folder / "top.sv", folder / "table.hex"]


def test_same_inputs_keep_the_key(tmp_path):
    files = inputs(tmp_path / "in")
    key = tmp_path / "keys/synth.key"
    code, out = stage_key(key, *files, "--value", "seed=1")
    assert code == 0 and "new" in out
    first, stamp = key.read_text(), key.stat().st_mtime_ns

    code, out = stage_key(key, *files, "--value", "seed=1")
    assert code == 0 and out == ""
    assert key.read_text() == first and key.stat().st_mtime_ns == stamp


def test_one_changed_byte_changes_the_key(tmp_path):
    files = inputs(tmp_path / "in")
    key = tmp_path / "synth.key"
    stage_key(key, *files)
    first = key.read_text()

    data = bytearray(files[1].read_bytes())
    data[100] ^= 0x01
    files[1].write_bytes(bytes(data))
    code, out = stage_key(key, *files)
    assert code == 0 and f"changed: {files[1]}" in out
    assert key.read_text() != first


def test_touch_without_change_keeps_the_key(tmp_path):
    files = inputs(tmp_path / "in")
    key = tmp_path / "synth.key"
    stage_key(key, *files)
    stamp = key.stat().st_mtime_ns
    files[0].write_text(files[0].read_text())
    code, out = stage_key(key, *files)
    assert code == 0 and out == "" and key.stat().st_mtime_ns == stamp


def test_setting_and_tool_version_change_the_key(tmp_path):
    files = inputs(tmp_path / "in")
    key = tmp_path / "pnr.key"
    tool = tmp_path / "tool.py"
    tool.write_text("import sys\nprint('tool version', sys.argv[1])\n")
    stage_key(key, *files, "--value", "grade=7", "--command", f"{sys.executable} {tool} 1")
    assert "tool version 1" in key.read_text()

    code, out = stage_key(key, *files, "--value", "grade=8", "--command", f"{sys.executable} {tool} 1")
    assert code == 0 and out.endswith("changed: grade\n")
    code, out = stage_key(key, *files, "--value", "grade=8", "--command", f"{sys.executable} {tool} 2")
    assert code == 0 and "changed:" in out and "tool version 2" in key.read_text()


def test_renamed_input_changes_the_key(tmp_path):
    files = inputs(tmp_path / "in")
    key = tmp_path / "synth.key"
    stage_key(key, *files)
    first = key.read_text()
    renamed = files[0].with_name("other.sv")
    files[0].rename(renamed)
    code, _ = stage_key(key, renamed, files[1])
    assert code == 0 and key.read_text() != first


def test_missing_input_fails_and_keeps_the_key(tmp_path):
    files = inputs(tmp_path / "in")
    key = tmp_path / "synth.key"
    stage_key(key, *files)
    first = key.read_text()
    files[0].unlink()
    code, out = stage_key(key, *files)
    assert code == 1 and f"missing input {files[0]}" in out
    assert key.read_text() == first


def test_missing_input_writes_no_key(tmp_path):
    key = tmp_path / "synth.key"
    code, out = stage_key(key, tmp_path / "absent.sv")
    assert code == 1 and "missing input" in out and not key.exists()


def test_no_input_files_fails(tmp_path):
    code, out = stage_key(tmp_path / "synth.key", "--value", "seed=1")
    assert code == 1 and "no input files" in out


def test_failing_or_missing_tool_fails(tmp_path):
    files = inputs(tmp_path / "in")
    key = tmp_path / "pnr.key"
    code, out = stage_key(key, *files, "--command", "no-such-tool-here --version")
    assert code == 1 and "could not run" in out and not key.exists()
    tool = tmp_path / "tool.py"
    tool.write_text("print('usage: tool FILE')\nraise SystemExit(3)\n")
    code, out = stage_key(key, *files, "--command", f"{sys.executable} {tool}")
    assert code == 1 and "exit code 3" in out and not key.exists()


def test_folder_as_input_fails(tmp_path):
    inputs(tmp_path / "in")
    code, out = stage_key(tmp_path / "synth.key", tmp_path / "in")
    assert code == 1 and "missing input" in out

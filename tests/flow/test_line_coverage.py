"""Tests of tb/top/line_coverage.py on small lcov files and sources written here."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tb/top/line_coverage.py"

# ten counted lines, of which the error branch at 9 and 10 and the case at 13 are never hit; other.sv
# brings the total above the target
SOURCE = """\
module unit (input logic clk, input logic [1:0] mode, output logic [7:0] count, output logic [7:0] value);
  always_ff @(posedge clk) begin
    count <= count + 8'd1;
    if (mode == 2'd0)
      value <= 8'd0;
    else if (mode == 2'd1)
      value <= count;
    else begin
      value <= 8'hFF;
      count <= 8'd0;
    end
  end
  always_comb case (mode) 2'd0: value = 0; default: value = 1; endcase
endmodule
"""
HIT = {2: 5, 3: 5, 4: 5, 5: 2, 6: 3, 7: 3, 8: 3, 9: 0, 10: 0, 13: 0}
FULL = {number: 1 for number in HIT}
OTHER = "module other (input logic clk);\n  always_ff @(posedge clk) begin\n  end\nendmodule\n"


def write_case(folder, hits, exceptions, other_lines=100):
    rtl = folder / "rtl"
    rtl.mkdir(exist_ok=True)
    (rtl / "unit.sv").write_text(SOURCE)
    (rtl / "other.sv").write_text(OTHER)
    info = [f"SF:{rtl / 'unit.sv'}"] + [f"DA:{number},{count}" for number, count in hits.items()]
    info += ["end_of_record", f"SF:{rtl / 'other.sv'}"] + [f"DA:{number},7" for number in range(1, other_lines + 1)]
    info += ["end_of_record"]
    (folder / "coverage.info").write_text("\n".join(info) + "\n")
    (folder / "exceptions.tsv").write_text("# unit\tsnippet\treason\n" + "".join("\t".join(row) + "\n"
                                                                               for row in exceptions))


def run(folder, target="90"):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "coverage.info"), "rtl/", target,
                             "--exceptions", str(folder / "exceptions.tsv")], capture_output=True, text=True)
    return result.returncode, result.stdout


def fails(folder, hits, exceptions, *messages, **case):
    """The script must fail on this case and print every message."""
    write_case(folder, hits, exceptions, **case)
    code, out = run(folder)
    assert code == 1, out
    for message in messages:
        assert message in out
    return out


GOOD = [("rtl/unit.sv", "value <= 8'hFF", "error branch, no mode 3 is driven"),
        ("rtl/unit.sv", "default: value = 1", "no mode above 0 reaches the case")]


def test_passes_with_every_block_waived(tmp_path):
    write_case(tmp_path, HIT, GOOD)
    code, out = run(tmp_path)
    assert code == 0, out
    assert "rtl/unit.sv: 7/10 lines, 70.0 %  below target" in out
    assert "9-10 in always_ff @(posedge clk) begin (line 2)  waived: error branch" in out
    assert "13 in always_comb case (mode)" in out
    assert "PASS line_coverage:" in out


def test_fails_on_a_block_not_waived(tmp_path):
    fails(tmp_path, HIT, GOOD[:1], "13 in always_comb case (mode)", "(line 13)  NOT WAIVED", "FAIL line_coverage:")


def test_fails_on_a_stale_row(tmp_path):
    fails(tmp_path, {**HIT, 9: 1, 10: 1}, GOOD, "stale, rtl/unit.sv:9 'value <= 8'hFF' is hit")
    fails(tmp_path, HIT, GOOD + [("rtl/unit.sv", "value <= 8'h80", "an older branch")],
          "stale, 'value <= 8'h80' no longer in rtl/unit.sv")


def test_fails_on_a_malformed_or_ambiguous_row(tmp_path):
    fails(tmp_path, HIT, GOOD + [("rtl/unit.sv", "value <= 8'hFF")],
          "want unit, code snippet and reason separated by tabs")
    fails(tmp_path, HIT, GOOD + [("rtl/unit.sv", "value <=", "too short a snippet")], "one wanted")


def test_fails_on_a_low_total_or_missing_input(tmp_path):
    fails(tmp_path, HIT, GOOD, "FAIL line_coverage: 8 of 11 lines", other_lines=1)

    write_case(tmp_path, FULL, [], other_lines=1)
    code, out = run(tmp_path)
    assert code == 0, out

    (tmp_path / "coverage.info").write_text("TN:\n")
    code, out = run(tmp_path)
    assert code == 1
    assert "no records" in out

    (tmp_path / "coverage.info").unlink()
    code, out = run(tmp_path)
    assert code == 1
    assert "missing" in out

"""Tests of doc/pinout.rst against the floorplan's pinout."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "flow"))

import floorplan  # noqa: E402
import pinout  # noqa: E402

DOCUMENT = ROOT / "doc" / "pinout.rst"


def swap_pads(text, title, first, second):
    """The document with the pads at two positions of one side's table exchanged."""
    lines = text.splitlines(keepends=True)
    start = lines.index(title + "\n")
    border = next(i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+\n", lines[i]))
    start_column, end_column = [m.span() for m in re.finditer(r"=+", lines[border])][1]
    rows = {}
    for i in range(border + 3, len(lines)):
        if lines[i] == lines[border]:
            break
        rows[lines[i].split()[0]] = i
    a, b = rows[str(first)], rows[str(second)]
    cell_a = lines[a][start_column:end_column]
    cell_b = lines[b][start_column:end_column]
    lines[a] = lines[a][:start_column] + cell_b + lines[a][end_column:]
    lines[b] = lines[b][:start_column] + cell_a + lines[b][end_column:]
    return "".join(lines)


def test_committed_pinout_follows_the_floorplan():
    failures, _ = pinout.check(DOCUMENT)
    assert failures == [], "\n".join(failures)


def test_every_pad_is_listed_once():
    tables = pinout.read_document(DOCUMENT.read_text())
    for side in floorplan.PINOUT:
        rows = tables[pinout.side_title(side)]
        assert [row[1] for row in rows] == floorplan.expand(side)
    signals = [row[1] for side in floorplan.PINOUT for row in tables[pinout.side_title(side)]
               if row[2] != "supply"]
    assert len(signals) == len(set(signals)) == 54


def test_swapped_signal_pads_fail(tmp_path):
    copy = tmp_path / "pinout.rst"
    copy.write_text(swap_pads(DOCUMENT.read_text(), "West side, south to north", 3, 4))
    failures, _ = pinout.check(copy)
    assert len(failures) == 1
    assert "west side, pad 3: hit0_data[2], but the floorplan's pinout has hit0_data[3]" in failures[0]
    assert "west side, pad 4: hit0_data[3], but the floorplan's pinout has hit0_data[2]" in failures[0]


def test_swapped_supply_and_signal_pads_fail(tmp_path):
    copy = tmp_path / "pinout.rst"
    copy.write_text(swap_pads(DOCUMENT.read_text(), "South side, west to east", 7, 8))
    failures, _ = pinout.check(copy)
    assert "south side, pad 8: scan_in[0], but the floorplan's pinout has VDD" in failures[0]


def test_check_command_fails_on_a_swap(tmp_path):
    copy = tmp_path / "pinout.rst"
    copy.write_text(swap_pads(DOCUMENT.read_text(), "North side, west to east", 6, 7))
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "pinout.py"), "check", str(copy)],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "north side, pad 6: VSS, but the floorplan's pinout has VDD" in result.stderr

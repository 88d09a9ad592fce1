"""flow/common/spef_merge.py on the small cases in tests/cases/spef_merge: a net without
wires gets its estimate in the extraction's units, and a listed net that the estimate lacks or
that the extraction already has stops the script."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "spef_merge"
SCRIPT = ROOT / "flow" / "common" / "spef_merge.py"


def merge(listing, out):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / "extracted.spef"),
                           str(CASES / "estimated.spef"), str(CASES / listing), str(out)],
                          capture_output=True, text=True)


def test_unwired_net_appended_in_extraction_units(tmp_path):
    out = tmp_path / "merged.spef"
    result = merge("unwired.txt", out)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.startswith((CASES / "extracted.spef").read_text().rstrip("\n"))
    section = text.split("*D_NET bus\\[2\\] ")[1].split("*END")[0]
    assert section.startswith("0.003\n")
    assert "1 bus\\[2\\]:1 0.00125" in section
    assert "1 bus\\[2\\]:1 bus\\[2\\]:2 34.4" in section
    # the extracted net is not taken from the estimate
    assert text.count("*D_NET") == 2


def test_net_without_estimate_fails(tmp_path):
    result = merge("unwired_missing.txt", tmp_path / "merged.spef")
    assert result.returncode != 0
    assert "have no estimate" in result.stderr


def test_net_already_extracted_fails(tmp_path):
    result = merge("unwired_but_extracted.txt", tmp_path / "merged.spef")
    assert result.returncode != 0
    assert "are in the extraction" in result.stderr

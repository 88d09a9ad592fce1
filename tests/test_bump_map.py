"""The top's sign-off feed points come from one 50 um bump array that VDD and VSS share, so
every bump is at least 50 um from every other."""
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "bump_map"
PITCH = 50.0
ORIGIN = 25.0
PAD_HALF = 8.0


def bump_sites(path):
    """Array site (column, row) of every bump, by rail; a point off every pad is an error."""
    power = tomllib.loads(Path(path).read_text())["power"]
    sites = {}
    for rail in ("VDD", "VSS"):
        points = power["sources"][rail]
        if not points:
            raise ValueError(f"{rail} has no feed point")
        sites[rail] = set()
        for layer, x, y in points:
            column = round((x - ORIGIN) / PITCH)
            row = round((y - ORIGIN) / PITCH)
            if abs(x - ORIGIN - column * PITCH) > PAD_HALF or abs(y - ORIGIN - row * PITCH) > PAD_HALF:
                raise ValueError(f"{rail} point ({x}, {y}) lies under no pad of the 50 um array")
            sites[rail].add((column, row))
    shared = sites["VDD"] & sites["VSS"]
    if shared:
        raise ValueError(f"bumps fed from both rails: {sorted(shared)[:3]}")
    return sites


def test_signoff_sources_share_one_array():
    sites = bump_sites(ROOT / "signoff" / "tns_top.toml")
    assert len(sites["VDD"]) + len(sites["VSS"]) <= 133
    for rail, parity in (("VDD", 0), ("VSS", 1)):
        assert all((column + row) % 2 == parity for column, row in sites[rail])


def test_small_shared_array_passes():
    sites = bump_sites(CASES / "shared_array.toml")
    assert sites == {"VDD": {(0, 0), (1, 1)}, "VSS": {(1, 0), (0, 1)}}


def test_two_arrays_35_um_apart_fail():
    with pytest.raises(ValueError, match="under no pad"):
        bump_sites(CASES / "two_arrays.toml")

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import aoa_model as model  # noqa: E402

# ERRORS before, events and write data in one core cycle, and ERRORS after.
LATE, LINK = 0x0000_0005, 0x0003_0000
CASES = [
    ("bit 0 alone", LINK | LATE, False, False, 0x0000_0001, LINK),
    ("bit 16 alone", LINK | LATE, False, False, 0x0001_0000, LATE),
    ("both bits", LINK | LATE, False, False, 0x0001_0001, 0),
    ("neither bit", LINK | LATE, False, False, 0xFFFE_FFFE, LINK | LATE),
    ("late event, link cleared", LINK | LATE, True, False, 0x0001_0000, LATE + 1),
    ("link event, late cleared", LINK | LATE, False, True, 0x0000_0001, LINK + 0x1_0000),
    ("cleared count with its event", LINK | LATE, True, False, 0x0000_0001, LINK | 1),
    ("neither bit with events", LINK | LATE, True, True, 0x0000_0000, LINK + 0x1_0000 | LATE + 1),
    ("saturated late cleared", LINK | 0xFFFF, False, False, 0x0000_0001, LINK),
    ("saturated link cleared", 0xFFFF_0000 | LATE, True, False, 0x0001_0000, LATE + 1),
    ("saturated late kept", LINK | 0xFFFF, True, False, 0x0001_0000, 0xFFFF),
    ("no write", LINK | LATE, True, True, None, LINK + 0x1_0000 | LATE + 1),
]


def any_write_clears(errors, late_event=False, link_event=False, write=None):
    """Release 1.1's rule, for the test that the cases reject it."""
    clear = write is not None
    late = model.count_cycle(errors & 0xFFFF, late_event, clear)
    link = model.count_cycle(errors >> 16 & 0xFFFF, link_event, clear)
    return link << 16 | late


@pytest.mark.parametrize("name, before, late_event, link_event, write, after", CASES, ids=[c[0] for c in CASES])
def test_errors_clear_per_count(name, before, late_event, link_event, write, after):
    assert model.errors_cycle(before, late_event, link_event, write) == after


def test_cases_reject_any_write_clearing_both():
    failing = [case[0] for case in CASES if any_write_clears(*case[1:5]) != case[5]]
    assert "bit 0 alone" in failing and "neither bit" in failing


def test_counts_saturate():
    errors = 0xFFFE_FFFE
    for _ in range(3):
        errors = model.errors_cycle(errors, True, True)
    assert errors == 0xFFFF_FFFF

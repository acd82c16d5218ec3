"""Fill-rate sweep of the grid cache."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import fill_rate  # noqa: E402

WAIT_LIMIT = fill_rate.N_FILL + fill_rate.FIRST_READ


def test_short_sweep_meets_both_bounds():
    cases = fill_rate.sweep_cases(quick=True, seed=5)
    families = {case.family for case in cases}
    assert {"constant", "edge", "alternating", "random", "random edge", "random stall"} <= families

    slowest = 1.0
    longest = 0
    for case in cases:
        result = fill_rate.run_case(case)
        if not case.stall:
            slowest = min(slowest, result.rate)
        longest = max(longest, result.last_write)
    assert slowest >= fill_rate.MIN_RATE
    assert longest < WAIT_LIMIT
    assert slowest < 0.8


def test_every_start_column_and_row_parity():
    for col0 in range(4):
        for row0 in range(2):
            for offset in range(4):
                result = fill_rate.simulate([(col0, row0)], offset=offset)
                assert result.rate >= fill_rate.MIN_RATE
                assert result.last_write < WAIT_LIMIT


def test_idle_banks_give_full_rate_and_shortest_wait():
    # no reads: a beat every edge, and every word written 2 + 2 edges after its beat
    result = fill_rate.simulate([(-8, -8)])
    assert result.rate == 1.0
    assert result.last_write == fill_rate.TRANSPORT + fill_rate.WRITE_DELAY


def test_one_word_buffers_fall_below_half_rate():
    classes = fill_rate.bank_classes()
    rates = [fill_rate.simulate([first, second], tiles=2, buffer_words=1).rate
             for first in classes for second in classes]
    assert min(rates) < fill_rate.MIN_RATE


FULL_SWEEP = fill_rate.sweep_cases


def small_sweep(quick=False, seed=1):
    cases = FULL_SWEEP(quick=True, seed=seed)
    return [case for case in cases if case.family in ("alternating", "random stall")][::8]


def test_command_passes_and_fails(monkeypatch, capsys):
    monkeypatch.setattr(fill_rate, "sweep_cases", small_sweep)
    arguments = ["--jobs", "1", "--rounds", "2"]
    assert fill_rate.main(arguments) == 0
    assert capsys.readouterr().out.splitlines()[-1] == "PASS"

    monkeypatch.setattr(fill_rate, "BUFFER_WORDS", 1)
    assert fill_rate.main(arguments) == 1
    assert "FAIL: fill rate below 0.5" in capsys.readouterr().out

    # a longer transport holds the last word past the first read
    monkeypatch.setattr(fill_rate, "BUFFER_WORDS", 2)
    monkeypatch.setattr(fill_rate, "TRANSPORT", 18)
    assert fill_rate.main(arguments) == 1
    assert "FAIL: a tile's last write is not before the first read" in capsys.readouterr().out

#!/usr/bin/env python3
"""Reference model self-tests

Usage: python3 model/test_model.py
"""

import os
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bpd_model as model  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def default_config(**changes):
    regs = model.RegisterFile()
    for addr, data in changes.items():
        regs.write(getattr(model, "REG_" + addr), data)
    return regs.config()


def single_error_detectors(code_type, r, block, i, j):
    detectors = [0] * model.ROUNDS
    for c in range(model.BLOCK):
        if (block, i, j) in model.check_qubits(code_type, *divmod(c, model.LANES)):
            detectors[r] |= 1 << c
    return detectors


# Values worked out by hand from the LFSR and mix definitions
@test
def lfsr_steps():
    assert model.lfsr_step(0xACE1) == 0xE270
    assert model.lfsr_step(0xE270) == 0x7138
    assert model.leg_seed(0xACE1, 6) == 0xB313


@test
def mix_values():
    assert model.mix(0xE270, 0) == 14
    assert model.mix(0x7138, 0x123) == 8


@test
def strength_values():
    config = default_config()
    assert model.leg_strengths(config, 1, 1) == [10]
    assert model.leg_strengths(config, 0, 3) == [8, 8, 8]
    wrapped = default_config(STRENGTH=(0xF << 16) | (15 << 8) | 0x1F)
    assert wrapped.strength0 == -1
    assert model.leg_strengths(wrapped, 2, 0x124)[0x123] == -9


@test
def register_limits():
    config = default_config(CAP=0, LEG_LENGTH=0, SOLUTIONS=0, PRIOR=0x00FF00FF)
    assert (config.cap, config.leg_length, config.solutions) == (1, 1, 1)
    assert (config.lambda_d, config.lambda_m) == (162, 193)
    assert default_config(CAP=31).cap == 28


@test
def checks_commute():
    for x_check in range(model.BLOCK):
        x_qubits = set(model.check_qubits(0, *divmod(x_check, model.LANES)))
        assert len(x_qubits) == 6
        for z_check in range(model.BLOCK):
            z_qubits = set(model.check_qubits(1, *divmod(z_check, model.LANES)))
            assert len(x_qubits & z_qubits) % 2 == 0, (x_check, z_check)


@test
def zero_syndrome():
    for code_type in (0, 1):
        for window0 in (True, False):
            result = model.decode_window([0] * 6, default_config(), code_type, window0)
            assert result.solved and result.decision == 0 and result.weight == 0
            assert result.iterations == 0 and result.frame == 0


@test
def single_data_error():
    config = default_config()
    for code_type in (0, 1):
        for r, block, i, j, window0 in ((0, 0, 0, 0, True), (1, 1, 7, 4, False), (5, 0, 11, 5, False)):
            detectors = single_error_detectors(code_type, r, block, i, j)
            result = model.decode_window(detectors, config, code_type, window0)
            assert result.solved, (code_type, r, block, i, j)
            assert result.decision == 1 << model.data_var(r, block, i, j)
            assert result.weight == config.lambda_d
            expected_frame = 1 << model.qubit_index(block, i, j) if r < 3 else 0
            assert result.frame == expected_frame


@test
def measurement_fold():
    # a readout error in raw round 2 is committed by window 0 and cancels in window 1
    rounds = [0] * 10
    rounds[3] = 1 << 17
    outcomes = model.run_stream(rounds, default_config(), 0)
    first, second = outcomes[0].result, outcomes[1].result
    assert first.solved and first.decision == 1 << model.meas_var(2, 17)
    assert first.fold == 1 << 17 and first.frame == 0
    assert outcomes[1].detectors == [0] * 6
    assert second.solved and second.weight == 0


@test
def skipped_window():
    # Readout errors at raw rounds 2 and 5: window 0 commits the first, and with window 1 skipped
    # window 2 takes the second as m(-1) with nothing of window 0 folded in.
    rounds = [0] * 13
    rounds[3] = 1 << 17
    rounds[6] = 1 << 40
    config = default_config()
    plain = model.run_stream(rounds, config, 0)
    assert model.run_stream(rounds, config, 0, skipped=set()) == plain
    assert [o.window for o in plain] == [0, 1, 2]
    outcomes = model.run_stream(rounds, config, 0, skipped={1})
    assert [o.window for o in outcomes] == [0, 2]
    assert outcomes[0] == plain[0] and outcomes[0].result.fold == 1 << 17
    after = outcomes[1]
    assert after.detectors == [1 << 40, 0, 0, 0, 0, 0]
    assert after.result.window0 and after.result.decision == 1 << model.meas_var(-1, 40)
    assert (after.packet[0] >> 8) & 0xFFFF == 2

    # skipped from the reset on: the first decoded window is a first window too
    outcomes = model.run_stream(rounds, config, 0, skipped={0, 1})
    assert [o.window for o in outcomes] == [2] and outcomes[0] == after
    assert model.run_stream(rounds, config, 0, skipped={0, 1, 2}) == []


@test
def packet_fields():
    config = default_config()
    detectors = single_error_detectors(0, 1, 1, 3, 2)
    result = model.decode_window(detectors, config, 0, False)
    header, low, middle, high = model.packet_words(result, 0x1234, 5)
    assert header & 0xF == 5 and (header >> 4) & 1 == 1 and (header >> 5) & 7 == 0
    assert (header >> 8) & 0xFFFF == 0x1234
    assert (header >> 24) & 0xFF == result.iterations
    assert (header >> 32) & 0xF == 1 and (header >> 36) & 0xFFFFF == config.lambda_d and header >> 56 == 0
    assert (low, middle, high) == (0, 1 << (72 + 18 + 2 - 64), 0)


@test
def status_counts():
    solved = model.WindowOutcome(0, [], model.decode_window(single_error_detectors(0, 1, 1, 3, 2),
                                                            default_config(), 0, False), [])
    assert solved.result.solved
    unsolved = model.WindowOutcome(1, [], model.WindowResult.__new__(model.WindowResult), [])
    unsolved.result.solved = False
    counts = model.status_counts([solved, unsolved, unsolved, solved])
    assert counts == [(1, 0), (2, 1), (3, 2), (4, 2)], counts
    assert model.status_counts([]) == []


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc()
        else:
            passed += 1
            print("ok   %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

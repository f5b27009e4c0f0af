# Reference model checks

import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import spb_model as m


def test_rate_formula():
    print("rate at 65, 1518 and 2048 bytes")
    assert m.line_rate(65) == Fraction(17, 32)
    assert round(float(m.line_rate(1518)), 4) == 0.9896
    assert m.line_rate(2048) == 1


def test_frame_lengths():
    print("early, late and out-of-range tlast")
    assert m.queued_frame(256, 25) == (100, True)
    assert m.queued_frame(98, 25) == (98, False)
    assert m.queued_frame(98, 40) == (98, True)
    assert m.queued_frame(64, 2) == (8, True)
    assert m.queued_frame(63, 16) is None
    assert m.queued_frame(2049, 600) is None
    assert m.uplink_keep(100) == (1 << 36) - 1
    assert m.uplink_keep(128) == (1 << 64) - 1


def test_lone_drop_never_charges_others():
    print("fifteen heads over their class threshold, the sixteenth admitted")
    adm = m.Admission()
    adm.q[0] = 1900
    adm.Q[1] = 1900
    adm.class_exp[1] = -4
    assert adm.shared_pool == 148
    heads = [(p, 1, 32) for p in range(15)] + [(15, 7, 32)]
    for start in range(16):
        trial = m.Admission()
        trial.q, trial.Q, trial.class_exp = list(adm.q), list(adm.Q), list(adm.class_exp)
        result = trial.judge(heads, start)
        assert [p for p in range(16) if result[p]] == [15]
        assert sum(trial.q) == 1932


def test_never_over_committed():
    print("prefix sums keep aligned heads within the buffer")
    adm = m.Admission()
    adm.port_exp = [3] * 16
    adm.class_exp = [3] * 8
    for start in range(40):
        adm.judge([(p, p % 8, 32) for p in range(16)], start % 16)
        assert sum(adm.q) <= m.CELLS
    assert sum(adm.q) > m.CELLS - 32


def test_reserve_head_behind_dropped_candidate():
    print("a reserve head fits although a dropped candidate ahead is still charged")
    adm = m.Admission()
    adm.port_exp = [3] * 16
    adm.class_exp = [3] * 8
    adm.q[15] = m.CELLS - 104
    adm.reserve[0] = 4
    assert adm.uncommitted == 104 and adm.shared_pool == 100
    heads = [None] * 16
    heads[0] = (0, 1, 4)
    for port in range(1, 5):
        heads[port] = (port, 1, 32)
    heads[5] = (5, 1, 4)
    result = adm.judge(heads, start=1)
    assert [result[p] for p in range(1, 5)] == [True, True, True, False]
    assert result[0] is True
    assert result[5] is False
    assert adm.uncommitted == 4 and adm.q[0] == 4


def test_reserve_write_refused_near_full():
    print("reserve raised near full is refused")
    regs = m.Registers()
    regs.adm.q[0] = 1821
    refused = regs.packet([m.header(m.WRITE, 1, 0x150), 512])
    assert (refused[0] >> 28) & 3 == m.REFUSED
    assert regs.adm.reserve[5] == 0
    accepted = regs.packet([m.header(m.WRITE, 1, 0x150), 200])
    assert (accepted[0] >> 28) & 3 == m.OK
    assert regs.adm.shared_pool == 27


def test_xoff_hysteresis():
    print("pause 40, resume 20")
    xoff = m.Xoff(40, 20)
    seen = [xoff.update(q) for q in (10, 40, 41, 30, 20, 19, 30)]
    assert seen == [False, False, True, True, True, False, False]


def test_every_packet_one_response():
    print("configuration case: one response a packet")
    first, second = m.config_case()
    for words, reply in first + second:
        status = (reply[0] >> 28) & 3
        count = (reply[0] >> 16) & 0xFF
        opcode = reply[0] >> 30
        assert reply[0] & 0xFFFF == words[0] & 0xFFFF
        if status == m.OK and opcode == m.READ:
            assert len(reply) == 1 + count
        else:
            assert len(reply) == 1


def test_strict_then_weighted():
    print("strict classes first, then weights in cells")
    sched = m.Scheduler(strict=[0, 0, 0, 0, 0, 0, 0, 1], weight=[2, 1, 0, 0, 0, 0, 0, 0], turn=0)
    queues = [[1, 1, 1, 1], [1, 1], [], [], [], [], [], [2]]
    assert sched.drain(queues) == [7, 0, 0, 1, 0, 0, 1]


def test_cases_current(tmp_path):
    print("committed case files match the model")
    m.write_cases(tmp_path)
    cases = Path(__file__).resolve().parent / "cases"
    for name in ("cfg_requests.hex", "cfg_responses.hex", "sched_case.hex"):
        fresh = (tmp_path / name).read_text().splitlines()[1:]
        assert (cases / name).read_text().splitlines()[1:] == fresh

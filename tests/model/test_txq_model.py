import json
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.txq_model import (  # noqa: E402
    BANK_COUNTER_BASE,
    REQUEST_CREDITS,
    TARGET_ALL_BANKS,
    TARGET_SCHEDULER,
    TARGET_TOP,
    TICK_PERIOD_RESET,
    CheckError,
    Outcome,
    PortChecker,
    TxqModel,
    check_trace,
    config_address,
    context_address,
    global_queue,
    local_index,
    pack_completion,
    pack_doorbell,
    pack_request,
    queue_bank,
    queue_number,
    refilled_tokens,
    unpack_request,
)

CASES = ROOT / "tests" / "cases"
BASE = 0x0000_0012_3456_7000


# HELPERS
def ring(model, queue, size=10, owner=None, profile=0, fetch=0, base=BASE):
    owner = queue >> 10 if owner is None else owner
    model.setup_queue(queue, base=base, size=size, owner=owner, profile=profile,
                      producer=fetch, fetch=fetch, completion=fetch)


def post(model, queue, producer, host=None):
    host = queue >> 10 if host is None else host
    return model.doorbell(host, pack_doorbell(queue, producer))


def bank_counter(model, queue, number):
    return model.config_read(config_address(queue_bank(queue), BANK_COUNTER_BASE + number))


def complete(model, request):
    model.completion(pack_completion(request["queue"], request["count"], request["index"]))


def drain(model, limit=10_000, completing=True):
    requests = []
    for _ in range(limit):
        request, outcome = model.decide()
        if outcome is None:
            return requests
        if request is not None:
            requests.append(request)
            if completing:
                complete(model, request)
    raise AssertionError("scheduler did not go idle")


# NUMBERING AND WORDS
def test_numbering_round_trip():
    for queue in (0, 1, 0x3FF, 0x400, 0x7FD, 0xFFF, 0x9A6):
        assert global_queue(queue_bank(queue), local_index(queue)) == queue
    assert local_index(queue_number(2, 0x3F6)) == (2 << 8) | 0xFD
    assert context_address(0x805, 2) == 0x10100A


def test_request_word_round_trip():
    request = {"address": 0xFEDC_BA98_7654_3210, "queue": 0xABC, "count": 8, "index": 0xBEEF, "owner": 3}
    word = pack_request(request)
    assert word >> 98 == 0
    assert unpack_request(word) == dict(request, reserved=0)


# RELEASE RULE
def test_release_rule_unlimited():
    model = TxqModel()
    queue = queue_number(1, 0x25)
    ring(model, queue)
    assert post(model, queue, 19)
    assert model.context(queue).active and model.in_active_set(queue)

    results = [model.decide() for _ in range(4)]
    assert [(r and r["count"], o) for r, o in results] == [
        (8, Outcome.KEEP), (8, Outcome.KEEP), (3, Outcome.EMPTY), (None, None)]

    first = results[0][0]
    assert first == {"address": BASE, "queue": queue, "count": 8, "index": 0, "owner": 1}
    assert results[1][0]["address"] == BASE + 8 * 16
    assert results[2][0]["index"] == 16
    assert not model.context(queue).active and not model.in_active_set(queue)


def test_doorbell_on_active_queue_sends_no_activation():
    model = TxqModel()
    queue = 0x013
    ring(model, queue)
    post(model, queue, 4)
    model.decide()
    assert not model.in_active_set(queue)

    # An idle queue is activated, an active one only gains work
    post(model, queue, 20)
    assert model.in_active_set(queue)

    # A cleared by hand, so only a new activation could set it
    model.active_bits[0] = 0
    post(model, queue, 30)
    assert not model.in_active_set(queue)


def test_doorbell_beyond_ring_or_behind_fetch_dropped():
    model = TxqModel()
    queue = 0x617
    ring(model, queue, size=3)
    assert not post(model, queue, 9)
    assert post(model, queue, 8)
    request = model.decide()[0]
    assert request["count"] == 8
    complete(model, request)
    assert not post(model, queue, 0xFFFF)
    assert bank_counter(model, queue, 0) == 2

    # Backwards but not behind the fetch index is taken as given
    assert post(model, queue, 12)
    assert post(model, queue, 10)
    assert [r["count"] for r in drain(model)] == [2]


def test_ring_end_split():
    model = TxqModel()
    queue = 0x802
    ring(model, queue, size=3, fetch=0xFFFB)
    post(model, queue, 0x0003)

    requests = drain(model)
    assert [(r["index"], r["count"]) for r in requests] == [(0xFFFB, 5), (0x0000, 3)]
    assert requests[0]["address"] == BASE + 3 * 16
    assert requests[1]["address"] == BASE
    assert model.context(queue).fetch == 0x0003


def test_ring_end_split_wraps_index_space():
    model = TxqModel()
    queue = 0x402
    ring(model, queue, size=15, fetch=0x7FFE)
    post(model, queue, 0x8006)
    requests = drain(model)
    assert [(r["index"], r["count"]) for r in requests] == [(0x7FFE, 2), (0x8000, 6)]
    assert requests[1]["address"] == BASE


# TOKEN BUCKET
def limited_queue(model, queue, rate, burst, mode=1, profile=7):
    model.setup_profile(profile, rate=rate, burst=burst, mode=mode)
    ring(model, queue, profile=profile)


def test_refill_and_cap():
    model = TxqModel()
    queue = 0x044
    limited_queue(model, queue, rate=3, burst=10)
    post(model, queue, 100)

    # Tokens start at zero
    assert model.decide() == (None, Outcome.DEFER)
    model.tick()
    model.tick()
    request, outcome = model.decide()
    assert (request["count"], outcome) == (6, Outcome.DEFER)

    # Long idle time caps at the burst
    for _ in range(40):
        model.tick()
    assert refilled_tokens(model.context(queue), model.profile_of(queue), model.tick_count) == 10
    request, outcome = model.decide()
    assert (request["count"], outcome) == (8, Outcome.KEEP)
    request, outcome = model.decide()
    assert (request["count"], outcome) == (2, Outcome.DEFER)


def test_lazy_refill_matches_scrubbed_refill():
    lazy = TxqModel(scrubber=False)
    scrubbed = TxqModel()
    queue = 0x105
    for model in (lazy, scrubbed):
        limited_queue(model, queue, rate=5, burst=1000)
        post(model, queue, 1000)
        assert model.decide() == (None, Outcome.DEFER)
    for _ in range(120):
        lazy.tick()
        scrubbed.tick()
    assert scrubbed.context(queue).stamp == 9 and lazy.context(queue).stamp == 0
    request, outcome = lazy.decide()
    assert (request["count"], outcome) == (8, Outcome.KEEP)
    assert scrubbed.decide() == (request, outcome)
    assert lazy.context(queue).tokens == scrubbed.context(queue).tokens == 592


def test_scrubber_keeps_the_stamp_from_wrapping():
    results = []
    for scrubber in (False, True):
        model = TxqModel(scrubber=scrubber)
        queue = 0x3FE
        limited_queue(model, queue, rate=1, burst=1000)
        for _ in range(300):
            model.tick()
        results.append(refilled_tokens(model.context(queue), model.profile_of(queue), model.tick_count))
    assert results == [300 - 256, 300]


def test_scrubber_order():
    model = TxqModel()
    model.tick()
    stamps = [model.config_read(config_address(bank, li * 8 + 5)) >> 16
              for bank in range(4) for li in (0, 7, 8, 1023)]
    assert stamps == [1, 1, 0, 0] * 4
    for _ in range(127):
        model.tick()
    stamps = [model.config_read(config_address(bank, li * 8 + 5)) >> 16
              for bank in range(4) for li in (0, 7, 8, 1023)]
    assert stamps == [1, 1, 2, 128] * 4
    model.tick()
    assert model.config_read(config_address(2, 5)) >> 16 == 129


def test_idle_queue_earns_no_unearned_burst():
    model = TxqModel()
    queue = 0x00C
    limited_queue(model, queue, rate=1, burst=1000)
    model.config_write(context_address(queue, 2), 0)
    model.config_write(context_address(queue, 5), 1000)
    model.config_write(context_address(queue, 2), 0x8007_000A)
    post(model, queue, 1000)
    assert sum(r["count"] for r in drain(model)) == 1000

    # Ten idle ticks, scrubbed or not, give ten tokens
    for _ in range(10):
        model.tick()
    post(model, queue, 1500)
    assert sum(r["count"] for r in drain(model)) == 10


def test_bucket_above_burst_is_cut_by_next_refill():
    model = TxqModel()
    queue = 0x020
    limited_queue(model, queue, rate=1, burst=4)
    model.config_write(context_address(queue, 5), 100)
    post(model, queue, 50)
    request, outcome = model.decide()
    assert (request["count"], outcome) == (4, Outcome.DEFER)


def test_no_refill_within_a_tick():
    model = TxqModel()
    queue = 0x200
    limited_queue(model, queue, rate=4, burst=16)
    post(model, queue, 100)
    model.tick()
    assert model.decide()[0]["count"] == 4
    assert model.decide() == (None, None)
    assert model.context(queue).tokens == 0


@pytest.mark.parametrize("mode", [1, 2, 3])
def test_rate_zero_in_limited_mode_is_one(mode):
    model = TxqModel()
    queue = 0xC01
    limited_queue(model, queue, rate=0, burst=8, mode=mode)
    post(model, queue, 50)
    assert model.decide() == (None, Outcome.DEFER)
    model.tick()
    request, outcome = model.decide()
    assert (request["count"], outcome) == (1, Outcome.DEFER)


def test_unlimited_mode_ignores_tokens():
    model = TxqModel()
    queue = 0x301
    model.setup_profile(3, rate=0, burst=0, mode=0)
    ring(model, queue, profile=3)
    post(model, queue, 24)
    assert [r["count"] for r in drain(model)] == [8, 8, 8]


# DEFER AND SWEEP
def test_defer_moves_queue_to_deferred_set_until_tick():
    model = TxqModel()
    queue = 0x0C8
    limited_queue(model, queue, rate=2, burst=2)
    other = 0x0CC
    ring(model, other)
    post(model, queue, 9)
    post(model, other, 4)

    assert model.decide() == (None, Outcome.DEFER)
    assert model.in_deferred_set(queue) and not model.in_active_set(queue)
    assert model.decide()[1] == Outcome.EMPTY
    assert model.decide() == (None, None)

    # Each tick retries the queue once it has tokens again
    released = []
    for _ in range(5):
        model.tick()
        assert model.in_active_set(queue) and not model.in_deferred_set(queue)
        released += [r["count"] for r in drain(model)]
    assert released == [2, 2, 2, 2, 1]
    assert not model.context(queue).active
    assert not model.in_active_set(queue) and not model.in_deferred_set(queue)


def test_sweep_of_disabled_deferred_queue_gives_null():
    model = TxqModel()
    queue = 0x0C8
    limited_queue(model, queue, rate=1, burst=1)
    post(model, queue, 9)
    model.decide()
    model.config_write(context_address(queue, 2), 0)
    model.tick()
    assert model.decide() == (None, Outcome.NULL)
    assert model.decide() == (None, None)


def test_sweep_retry_never_empty_handed():
    model = TxqModel()
    queues = [queue_number(host, qid) for host in range(4) for qid in range(0, 40, 3)]
    model.setup_profile(9, rate=1, burst=1, mode=1)
    for queue in queues:
        ring(model, queue, profile=9)
        post(model, queue, 5)
    drain(model)
    for _ in range(6):
        model.tick()
        for request, outcome in iter(model.decide, (None, None)):
            assert request is not None and request["count"] == 1


# ERRORS
def test_wrong_owner_doorbell_dropped_and_counted():
    model = TxqModel()
    queue = queue_number(2, 0x41)
    ring(model, queue, owner=3)
    assert not post(model, queue, 5, host=2)
    assert model.context(queue).producer == 0 and not model.in_active_set(queue)
    assert bank_counter(model, queue, 0) == 1
    assert post(model, queue, 5, host=3)
    request, _ = model.decide()
    assert request["owner"] == 3
    assert model.config_read(config_address(TARGET_TOP, 0)) == 2


def test_disabled_queue():
    model = TxqModel()
    queue = 0x7F3
    ring(model, queue, size=4)
    post(model, queue, 12)
    model.decide()
    enabled = model.config_read(context_address(queue, 2))
    assert enabled >> 30 == 0b11

    # Disable clears active and drops doorbells and completions
    model.config_write(context_address(queue, 2), enabled & 0x7FFF_FFFF)
    assert model.config_read(context_address(queue, 2)) >> 30 == 0
    assert model.decide() == (None, Outcome.NULL)
    assert not post(model, queue, 14)
    assert not model.completion(pack_completion(queue, 8, 0))
    assert bank_counter(model, queue, 0) == 1
    assert bank_counter(model, queue, 1) == 1

    # Enable with work does not activate, the next doorbell does
    model.config_write(context_address(queue, 2), enabled & 0xBFFF_FFFF)
    assert not model.context(queue).active and model.decide() == (None, None)
    assert post(model, queue, 13)
    request, outcome = model.decide()
    assert (request["count"], outcome) == (5, Outcome.EMPTY)


def test_completions():
    model = TxqModel()
    queue = 0x555
    ring(model, queue, size=5)

    # Nothing outstanding
    assert not model.completion(pack_completion(queue, 1, 0))
    post(model, queue, 11)
    drain(model, completing=False)
    assert model.context(queue).outstanding == 11

    # Wrong first index
    assert not model.completion(pack_completion(queue, 8, 1))
    assert bank_counter(model, queue, 1) == 2

    # In order, one with a DMA error
    assert model.completion(pack_completion(queue, 8, 0))
    assert model.completion(pack_completion(queue, 3, 8, error=True))
    assert model.context(queue).completion == 11
    assert bank_counter(model, queue, 2) == 1
    assert not model.completion(pack_completion(queue, 1, 11))
    assert bank_counter(model, queue, 1) == 3


def test_retry_changes_nothing_but_the_counter():
    model = TxqModel()
    queue = 0x0A1
    ring(model, queue)
    post(model, queue, 9)
    before = model.config_read(context_address(queue, 3))
    assert model.decide(retry=True) == (None, Outcome.RETRY)
    assert model.config_read(context_address(queue, 3)) == before
    assert model.in_active_set(queue) and model.credits == REQUEST_CREDITS
    assert bank_counter(model, queue, 3) == 1
    assert model.decide()[0]["count"] == 8


# REQUEST CREDITS
def test_request_credits():
    model = TxqModel(auto_send=False)
    queues = [queue_number(host, qid) for host in range(4) for qid in range(8)]
    for queue in queues:
        ring(model, queue)
        post(model, queue, 64)

    for _ in range(REQUEST_CREDITS):
        assert model.decide()[0] is not None
    credits = config_address(TARGET_SCHEDULER, 0x11)
    assert model.config_read(credits) == 0
    assert model.decide() == (None, None)

    # A request leaving the FIFO returns one credit
    assert model.take_request()["count"] == 8
    assert model.config_read(credits) == 1
    assert model.decide()[0] is not None
    assert model.decide() == (None, None)

    # A decision that releases nothing returns its credit at once
    for _ in range(3):
        model.take_request()
    for queue in queues:
        model.config_write(context_address(queue, 2), 0)
    assert model.decide() == (None, Outcome.NULL)
    assert model.config_read(credits) == 3
    assert model.config_read(config_address(TARGET_SCHEDULER, 0x10)) == REQUEST_CREDITS + 2
    assert model.config_read(config_address(TARGET_TOP, 1)) == 4


def test_partial_release_with_defer_keeps_its_credit():
    model = TxqModel(auto_send=False)
    queue = 0x010
    limited_queue(model, queue, rate=3, burst=3)
    post(model, queue, 20)
    model.tick()
    request, outcome = model.decide()
    assert (request["count"], outcome) == (3, Outcome.DEFER)
    assert model.credits == REQUEST_CREDITS - 1
    model.take_request()
    assert model.credits == REQUEST_CREDITS


# REGISTER MAP
def test_context_registers_round_trip():
    model = TxqModel()
    queue = queue_number(3, 0x2B7)
    writes = {
        0: (0xFFFF_FFFF, 0xFFFF_F000),
        1: (0x89AB_CDEF, 0x89AB_CDEF),
        2: (0xFFFF_FFFF, 0x80FF_030F),
        3: (0x1234_5678, 0x1234_5678),
        4: (0xFFFF_9ABC, 0x0000_9ABC),
        5: (0xFFFF_FFFF, 0x00FF_FFFF),
        6: (0xFFFF_FFFF, 0),
        7: (0xFFFF_FFFF, 0),
    }
    for register, (data, _) in writes.items():
        model.config_write(context_address(queue, register), data)
    for register, (_, expected) in writes.items():
        assert model.config_read(context_address(queue, register)) == expected, register
    context = model.context(queue)
    assert context.base == 0x89AB_CDEF_FFFF_F000
    assert (context.size, context.owner, context.profile, context.enable) == (15, 3, 0xFF, True)
    assert (context.producer, context.fetch) == (0x5678, 0x1234)

    # Other queues and banks are untouched
    assert model.config_read(context_address(queue - 1, 2)) == 0
    assert model.config_read(context_address(queue ^ 1, 3)) == 0


def test_active_bit_is_read_only():
    model = TxqModel()
    queue = 0x123
    model.config_write(context_address(queue, 2), 0xC000_0000)
    assert model.config_read(context_address(queue, 2)) == 0x8000_0000
    ring(model, queue)
    post(model, queue, 3)
    model.config_write(context_address(queue, 2), 0x8000_000A)
    assert model.config_read(context_address(queue, 2)) == 0xC000_000A


def test_profile_registers_and_staged_mode():
    model = TxqModel()
    rate_burst = config_address(2, 0x2000 + 2 * 0x31)
    mode = config_address(2, 0x2000 + 2 * 0x31 + 1)

    # Mode is staged until the rate and burst word commits the row
    model.config_write(mode, 0xFFFF_FFF6)
    assert model.config_read(mode) == 0
    model.config_write(rate_burst, 0x1234_5678)
    assert (model.config_read(rate_burst), model.config_read(mode)) == (0x1234_5678, 2)
    assert model.config_read(config_address(1, 0x2000 + 2 * 0x31)) == 0

    # The staged mode stays for the next commit
    model.config_write(config_address(2, 0x2000 + 2 * 0x40), 0x0001_0002)
    assert model.config_read(config_address(2, 0x2000 + 2 * 0x40 + 1)) == 2

    # Broadcast writes every bank, a broadcast read answers from bank 0
    model.setup_profile(0xFF, rate=9, burst=90, mode=1)
    for target in (0, 1, 2, 3, TARGET_ALL_BANKS):
        assert model.config_read(config_address(target, 0x2000 + 2 * 0xFF)) == (90 << 16) | 9
        assert model.config_read(config_address(target, 0x2000 + 2 * 0xFF + 1)) == 1
    model.config_write(config_address(0, 0x2000), 5)
    assert model.config_read(config_address(TARGET_ALL_BANKS, 0x2000)) == 5
    assert model.config_read(config_address(3, 0x2000)) == 0


def test_counters_saturate_and_clear_on_write():
    model = TxqModel()
    queue = 0x001
    model.banks[1].counters["doorbells_dropped"] = 0xFFFF_FFFE
    for _ in range(3):
        post(model, queue, 1)
    address = config_address(1, BANK_COUNTER_BASE)
    assert model.config_read(address) == 0xFFFF_FFFF
    model.config_write(address, 0x1234)
    assert model.config_read(address) == 0
    assert model.config_read(config_address(TARGET_TOP, 0)) == 3
    model.config_write(config_address(TARGET_TOP, 0), 0)
    assert model.config_read(config_address(TARGET_TOP, 0)) == 0


def test_scheduler_and_top_registers():
    model = TxqModel()
    for host in range(4):
        assert model.config_read(config_address(TARGET_SCHEDULER, host)) == 1
        model.config_write(config_address(TARGET_SCHEDULER, host), 0x1F0 + host)
        assert model.config_read(config_address(TARGET_SCHEDULER, host)) == 0xF0 + host
    tick = config_address(TARGET_SCHEDULER, 4)
    assert model.config_read(tick) == TICK_PERIOD_RESET
    model.config_write(tick, 0xABCD_1234)
    assert model.config_read(tick) == 0x1234

    # Credits are read only
    model.config_write(config_address(TARGET_SCHEDULER, 0x11), 3)
    assert model.config_read(config_address(TARGET_SCHEDULER, 0x11)) == REQUEST_CREDITS

    scratch = config_address(TARGET_TOP, 2)
    model.config_write(scratch, 0xDEAD_BEEF)
    assert model.config_read(scratch) == 0xDEAD_BEEF


def test_unmapped_addresses():
    model = TxqModel()
    for target in (7, 8, 15):
        model.config_write(config_address(target, 0), 0xFFFF_FFFF)
        assert model.config_read(config_address(target, 0)) == 0
    for local in (0x2200, 0x23FF, 0x2404, 0x3000, 0xFFFF):
        model.config_write(config_address(0, local), 0xFFFF_FFFF)
        assert model.config_read(config_address(0, local)) == 0
    for local in (0x5, 0xF, 0x12):
        assert model.config_read(config_address(TARGET_SCHEDULER, local)) == 0
    assert model.config_read(config_address(TARGET_TOP, 3)) == 0


# WEIGHTED ROUND ROBIN
def backlog(model, hosts, queues_per_host=4, producer=0x4000):
    for host in hosts:
        for qid in range(queues_per_host):
            queue = queue_number(host, qid * 5)
            ring(model, queue, size=15)
            post(model, queue, producer)


def host_sequence(model, decisions):
    return [model.decide()[0]["queue"] >> 10 for _ in range(decisions)]


def test_round_robin_with_reset_weights():
    model = TxqModel()
    backlog(model, range(4))
    assert host_sequence(model, 12) == [0, 1, 2, 3] * 3


def test_weighted_shares():
    model = TxqModel()
    weights = [1, 2, 5, 0xFF]
    for host, weight in enumerate(weights):
        model.config_write(config_address(TARGET_SCHEDULER, host), weight)
    backlog(model, range(4))

    # Each round gives every host exactly its weight, in runs
    rounds = 6
    sequence = host_sequence(model, rounds * sum(weights))
    assert sequence[:8] == [0, 1, 1, 2, 2, 2, 2, 2]
    for host, weight in enumerate(weights):
        assert sequence.count(host) == rounds * weight

    # Every window of the weight sum holds each host's weight
    total = sum(weights)
    for start in range(len(sequence) - total + 1):
        window = sequence[start:start + total]
        assert [window.count(host) for host in range(4)] == weights


def test_weight_write_takes_effect_at_grant_change():
    model = TxqModel()
    model.config_write(config_address(TARGET_SCHEDULER, 0), 3)
    backlog(model, [0, 1])
    assert host_sequence(model, 2) == [0, 0]
    model.config_write(config_address(TARGET_SCHEDULER, 0), 1)
    model.config_write(config_address(TARGET_SCHEDULER, 1), 2)
    assert host_sequence(model, 7) == [0, 1, 1, 0, 1, 1, 0]


def test_weight_zero_host_served_only_alone():
    model = TxqModel()
    model.config_write(config_address(TARGET_SCHEDULER, 1), 0)
    backlog(model, [0, 1], queues_per_host=1, producer=64)
    sequence = host_sequence(model, 12)
    assert sequence == [0] * 8 + [1] * 4


def test_host_without_work_loses_the_grant():
    model = TxqModel()
    model.config_write(config_address(TARGET_SCHEDULER, 0), 4)
    backlog(model, [1, 2])
    queue = queue_number(0, 3)
    ring(model, queue)
    post(model, queue, 9)
    assert host_sequence(model, 5) == [0, 0, 1, 2, 1]


def test_queues_within_a_host_take_turns():
    model = TxqModel()
    queues = [queue_number(2, qid) for qid in (7, 64, 500, 1023)]
    for queue in queues:
        ring(model, queue)
        post(model, queue, 16)
    served = [model.decide()[0]["queue"] for _ in range(8)]
    assert served == queues * 2


# RESET
def test_core_reset():
    model = TxqModel(auto_send=False)
    queue = 0x9A6
    model.setup_profile(4, rate=2, burst=9, mode=1)
    ring(model, queue, profile=4)
    post(model, queue, 20)
    model.tick()
    model.decide()
    model.config_write(config_address(TARGET_SCHEDULER, 2), 7)
    model.config_write(config_address(TARGET_SCHEDULER, 4), 100)
    model.config_write(config_address(TARGET_TOP, 2), 0x55)
    post(model, queue, 21, host=0)
    model.core_reset()

    # Every queue disabled, idle and zero
    for probe in (queue, 0, 0xFFF, queue ^ 0x400):
        for register in range(6):
            assert model.config_read(context_address(probe, register)) == 0
    for target in (0, 1, 2, 3):
        assert model.config_read(config_address(target, 0x2000 + 8)) == 0
        assert model.config_read(config_address(target, 0x2000 + 9)) == 0
        for number in range(4):
            assert model.config_read(config_address(target, BANK_COUNTER_BASE + number)) == 0
    assert [model.config_read(config_address(TARGET_SCHEDULER, a)) for a in (0, 1, 2, 3, 4, 0x10, 0x11)] == [
        1, 1, 1, 1, TICK_PERIOD_RESET, 0, REQUEST_CREDITS]
    assert [model.config_read(config_address(TARGET_TOP, a)) for a in range(3)] == [0, 0, 0]
    assert model.decide() == (None, None) and model.take_request() is None

    # Completions for requests from before the reset are dropped and counted
    assert not model.completion(pack_completion(queue, 8, 0))
    assert bank_counter(model, queue, 1) == 1
    assert not post(model, queue, 4)


# PORT CHECKER
def load_case(name):
    return json.loads((CASES / name).read_text())


def test_checker_accepts_hand_written_trace():
    case = load_case("model_trace_ring_wrap.json")
    checker = check_trace(case["setups"], case["events"])
    assert checker.requests == 4


def test_checker_catches_repeated_descriptor():
    case = load_case("model_trace_repeated_descriptor.json")
    with pytest.raises(CheckError, match="repeated descriptors"):
        check_trace(case["setups"], case["events"])


@pytest.mark.parametrize("change, message", [
    ({"count": 3}, "crosses the ring end"),
    ({"owner": 1}, "owner 1"),
    ({"address": 65536}, "address"),
    ({"index": 7}, "skipped"),
    ({"count": 9}, "outside 1..8"),
])
def test_checker_catches_bad_request(change, message):
    setups = [{"queue": 5, "base": 65536, "size": 3, "owner": 0, "fetch": 6}]
    request = dict({"address": 65632, "queue": 5, "count": 2, "index": 6, "owner": 0}, **change)
    events = [{"kind": "doorbell", "host": 0, "queue": 5, "producer": 12},
              {"kind": "request", "request": request}]
    with pytest.raises(CheckError, match=message):
        check_trace(setups, events, drained=False)


def test_checker_catches_lost_descriptors_and_rate_excess():
    setups = [{"queue": 5, "base": 65536, "size": 3, "owner": 0}]
    events = [{"kind": "doorbell", "host": 0, "queue": 5, "producer": 4},
              {"kind": "request", "request": {"address": 65536, "queue": 5, "count": 3, "index": 0, "owner": 0}}]
    with pytest.raises(CheckError, match="never fetched"):
        check_trace(setups, events)

    limited = [dict(setups[0], limited=True, rate=1, burst=2, tokens=0)]
    events[1] = {"kind": "tick"}
    events.append({"kind": "request", "request": {"address": 65536, "queue": 5, "count": 2, "index": 0, "owner": 0}})
    with pytest.raises(CheckError, match="above 1 tokens"):
        check_trace(limited, events)

    # Wrong owner doorbells post nothing
    events = [{"kind": "doorbell", "host": 1, "queue": 5, "producer": 4},
              {"kind": "request", "request": {"address": 65536, "queue": 5, "count": 1, "index": 0, "owner": 0}}]
    with pytest.raises(CheckError, match="beyond producer"):
        check_trace(setups, events)


def random_traffic(model, seed=7, steps=6000):
    generator = random.Random(seed)
    queues = [queue_number(host, generator.randrange(1024)) for host in range(4) for _ in range(6)]
    queues = sorted(set(queues))
    for number in range(4):
        model.setup_profile(number, rate=number + 1, burst=3 * number + 2, mode=1 if number else 0)
    for queue in queues:
        ring(model, queue, size=generator.randint(1, 6), profile=generator.randrange(4),
             fetch=generator.randrange(0x10000))
    for host, weight in enumerate((3, 1, 2, 1)):
        model.config_write(config_address(TARGET_SCHEDULER, host), weight)

    checker = PortChecker.from_model(model)
    producers = {queue: model.context(queue).producer for queue in queues}
    for _ in range(steps):
        step = generator.random()
        if step < 0.25:
            queue = generator.choice(queues)
            producer = (producers[queue] + generator.randint(1, 12)) & 0xFFFF
            host = queue >> 10 if generator.random() < 0.95 else generator.randrange(4)
            word = pack_doorbell(queue, producer)
            accepted = model.doorbell(host, word)
            checker.doorbell(host, word, accepted)
            if accepted:
                producers[queue] = producer
        elif step < 0.27:
            model.tick()
            checker.tick()
        elif step < 0.5:
            model.take_request()
        else:
            request, _ = model.decide()
            if request is not None:
                checker.request(pack_request(request))
                complete(model, request)

    # Drain with ticks until every posted descriptor has left
    for _ in range(200):
        while model.request_fifo:
            model.take_request()
        while (result := model.decide())[1] is not None:
            if result[0] is not None:
                checker.request(pack_request(result[0]))
                complete(model, result[0])
        model.tick()
        checker.tick()
    checker.finish()
    return checker


def test_random_traffic_passes_the_checker():
    model = TxqModel(auto_send=False)
    checker = random_traffic(model)
    assert checker.requests > 500
    assert model.credits == REQUEST_CREDITS


class RepeatingModel(TxqModel):
    def dequeue(self, queue, retry=False):
        request, outcome = super().dequeue(queue, retry)
        if request is not None and request["count"] > 1 and self.decisions % 97 == 0:
            self.context(queue).fetch = (self.context(queue).fetch - 1) & 0xFFFF
        return request, outcome


class RingEndModel(TxqModel):
    def dequeue(self, queue, retry=False):
        context = self.context(queue)
        entries = context.entries
        if context.to_ring_end < min(8, context.posted):
            context.size = 15
        request, outcome = super().dequeue(queue, retry)
        context.size = entries.bit_length() - 1
        if request is not None:
            request["address"] = context.address(request["index"])
        return request, outcome


class GreedyTokenModel(TxqModel):
    def dequeue(self, queue, retry=False):
        context = self.context(queue)
        if self.decisions % 53 == 0:
            context.tokens += 1
        return super().dequeue(queue, retry)


@pytest.mark.parametrize("faulty, message", [
    (RepeatingModel, "repeated descriptors"),
    (RingEndModel, "crosses the ring end"),
    (GreedyTokenModel, "tokens at tick"),
])
def test_checker_catches_faulty_model(faulty, message):
    with pytest.raises(CheckError, match=message):
        random_traffic(faulty(auto_send=False))


def test_checker_tick_slack_for_late_requests():
    setups = [{"queue": 9, "base": 0, "size": 6, "owner": 0, "limited": True, "rate": 1, "burst": 2}]
    request = {"address": 0, "queue": 9, "count": 2, "index": 0, "owner": 0}
    late = dict(request, count=1, index=2, address=32)
    events = [{"kind": "doorbell", "host": 0, "queue": 9, "producer": 3},
              {"kind": "tick"},
              {"kind": "request", "request": request},
              {"kind": "request", "request": late}]
    with pytest.raises(CheckError, match="above 0 tokens"):
        check_trace(setups, events)
    assert check_trace(setups, events, tick_slack=1).requests == 2

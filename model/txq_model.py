"""This transaction-level model of liffey_txq is not cycle-accurate, so every call takes effect at once and in call order."""

import enum
from collections import deque
from dataclasses import dataclass

# NUMBERS
HOSTS = 4
QUEUES_PER_HOST = 1024
QUEUES = HOSTS * QUEUES_PER_HOST
BANKS = 4
BANK_QUEUES = 1024
PROFILES = 256
MAX_RELEASE = 8
SCRUBS_PER_TICK = 8
REQUEST_CREDITS = 24
TICK_PERIOD_RESET = 6400
DESCRIPTOR_BYTES = 16
INDEX_MASK = 0xFFFF
STAMP_MASK = 0xFF
WORD_MASK = 0xFFFF_FFFF
COUNTER_MAX = WORD_MASK
BASE_MASK = 0xFFFF_FFFF_FFFF_F000

# CONFIGURATION TARGETS
TARGET_SCHEDULER = 4
TARGET_TOP = 5
TARGET_ALL_BANKS = 6

# BANK LOCAL ADDRESSES
CONTEXT_LIMIT = 0x2000
PROFILE_BASE = 0x2000
PROFILE_LIMIT = PROFILE_BASE + 2 * PROFILES
BANK_COUNTER_BASE = 0x2400
BANK_COUNTERS = ("doorbells_dropped", "completions_dropped", "completion_errors", "retries")

# SCHEDULER AND TOP LOCAL ADDRESSES
WEIGHT_BASE = 0x0000
TICK_PERIOD_ADDRESS = 0x0004
DECISIONS_ADDRESS = 0x0010
CREDITS_ADDRESS = 0x0011
DOORBELLS_TAKEN_ADDRESS = 0x0000
REQUESTS_TAKEN_ADDRESS = 0x0001
SCRATCH_ADDRESS = 0x0002


class Outcome(enum.IntEnum):
    KEEP = 0
    EMPTY = 1
    DEFER = 2
    NULL = 3
    RETRY = 4


class CheckError(AssertionError):
    pass


# QUEUE NUMBERING
def queue_number(host, qid):
    return (host << 10) | qid


def queue_host(queue):
    return (queue >> 10) & 3


def queue_bank(queue):
    return queue & 3


def local_index(queue):
    return (queue_host(queue) << 8) | ((queue >> 2) & 0xFF)


def global_queue(bank, local):
    return ((local >> 8) << 10) | ((local & 0xFF) << 2) | bank


def config_address(target, local):
    return (target << 20) | local


def context_address(queue, register):
    return config_address(queue_bank(queue), local_index(queue) * 8 + register)


# PORT WORDS
def pack_doorbell(queue, producer):
    return ((queue & 0xFFF) << 16) | (producer & INDEX_MASK)


def unpack_doorbell(word):
    return {"queue": (word >> 16) & 0xFFF, "producer": word & INDEX_MASK}


def pack_completion(queue, count, index, error=False):
    if not 1 <= count <= MAX_RELEASE:
        raise ValueError(f"completion count {count} outside 1..8")
    return ((index & INDEX_MASK) << 16) | (int(error) << 15) | ((count - 1) << 12) | (queue & 0xFFF)


def unpack_completion(word):
    return {
        "queue": word & 0xFFF,
        "count": ((word >> 12) & 7) + 1,
        "error": bool((word >> 15) & 1),
        "index": (word >> 16) & INDEX_MASK,
    }


def pack_request(request):
    return (
        (request["address"] & ((1 << 64) - 1))
        | ((request["queue"] & 0xFFF) << 64)
        | ((request["count"] & 0xF) << 76)
        | ((request["index"] & INDEX_MASK) << 80)
        | ((request["owner"] & 3) << 96)
    )


def unpack_request(word):
    return {
        "address": word & ((1 << 64) - 1),
        "queue": (word >> 64) & 0xFFF,
        "count": (word >> 76) & 0xF,
        "index": (word >> 80) & INDEX_MASK,
        "owner": (word >> 96) & 3,
        "reserved": word >> 98,
    }


# BANK STATE
@dataclass
class QueueContext:
    base: int = 0
    size: int = 0
    producer: int = 0
    fetch: int = 0
    completion: int = 0
    owner: int = 0
    profile: int = 0
    enable: bool = False
    active: bool = False
    tokens: int = 0
    stamp: int = 0

    @property
    def entries(self):
        return 1 << self.size

    @property
    def posted(self):
        return (self.producer - self.fetch) & INDEX_MASK

    @property
    def outstanding(self):
        return (self.fetch - self.completion) & INDEX_MASK

    @property
    def to_ring_end(self):
        return self.entries - (self.fetch % self.entries)

    def address(self, index):
        return self.base + ((index % self.entries) * DESCRIPTOR_BYTES)


@dataclass
class Profile:
    rate: int = 0
    burst: int = 0
    mode: int = 0

    @property
    def limited(self):
        return self.mode != 0

    @property
    def refill_rate(self):
        # A limited profile with rate 0 refills one a tick, so a retry after a sweep always has a token.
        if self.limited:
            return max(self.rate, 1)
        return self.rate


class Bank:
    def __init__(self):
        self.contexts = [QueueContext() for _ in range(BANK_QUEUES)]
        self.profiles = [Profile() for _ in range(PROFILES)]
        self.staged_mode = 0
        self.scrub_index = 0
        self.counters = dict.fromkeys(BANK_COUNTERS, 0)

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)


def refilled_tokens(context, profile, tick_count):
    elapsed = (tick_count - context.stamp) & STAMP_MASK
    return min(profile.burst, context.tokens + profile.refill_rate * elapsed)


# MODEL
class TxqModel:
    def __init__(self, auto_send=True, scrubber=True):
        self.auto_send = auto_send
        self.scrubber = scrubber
        self.core_reset()

    def core_reset(self):
        self.banks = [Bank() for _ in range(BANKS)]
        self.weights = [1] * HOSTS
        self.tick_period = TICK_PERIOD_RESET
        self.ticks = 0
        self.decisions = 0
        self.credits = REQUEST_CREDITS
        self.request_fifo = deque()
        self.active_bits = [0] * HOSTS
        self.deferred_bits = [0] * HOSTS
        self.last_qid = [QUEUES_PER_HOST - 1] * HOSTS
        self.grant_host = HOSTS - 1  # the first decision passes the grant to host 0
        self.grant_limit = 0
        self.grant_used = 0
        self.doorbells_taken = 0
        self.requests_taken = 0
        self.scratch = 0

    # QUEUE ACCESS
    def context(self, queue):
        return self.banks[queue_bank(queue)].contexts[local_index(queue)]

    def profile_of(self, queue):
        bank = self.banks[queue_bank(queue)]
        return bank.profiles[bank.contexts[local_index(queue)].profile]

    def in_active_set(self, queue):
        return bool((self.active_bits[queue_host(queue)] >> (queue & 0x3FF)) & 1)

    def in_deferred_set(self, queue):
        return bool((self.deferred_bits[queue_host(queue)] >> (queue & 0x3FF)) & 1)

    # HOST DOORBELLS
    def doorbell(self, host, word):
        self.doorbells_taken = min(self.doorbells_taken + 1, COUNTER_MAX)
        fields = unpack_doorbell(word)
        queue = fields["queue"]
        bank = self.banks[queue_bank(queue)]
        context = bank.contexts[local_index(queue)]

        # Owner and enable check
        if not context.enable or context.owner != host:
            bank.count("doorbells_dropped")
            return False

        # Posted beyond the ring, or behind the fetch index
        in_ring = (fields["producer"] - context.completion) & INDEX_MASK
        if in_ring > context.entries or (fields["producer"] - context.fetch) & INDEX_MASK > in_ring:
            bank.count("doorbells_dropped")
            return False

        context.producer = fields["producer"]
        if not context.active and context.posted > 0:
            context.active = True
            self._activate(queue)
        return True

    # DMA COMPLETIONS
    def completion(self, word):
        fields = unpack_completion(word)
        queue = fields["queue"]
        bank = self.banks[queue_bank(queue)]
        context = bank.contexts[local_index(queue)]

        # Drop rules
        outstanding = context.outstanding
        if (not context.enable or outstanding == 0 or fields["index"] != context.completion
                or fields["count"] > outstanding):
            bank.count("completions_dropped")
            return False

        context.completion = (context.completion + fields["count"]) & INDEX_MASK
        if fields["error"]:
            bank.count("completion_errors")
        return True

    # SCHEDULER
    def decide(self, retry=False):
        if self.credits == 0:
            return None, None
        host = self._pick_host()
        if host is None:
            return None, None
        qid = self._next_qid(host)
        queue = queue_number(host, qid)
        self.last_qid[host] = qid
        self.grant_used += 1
        self.credits -= 1
        self.decisions = min(self.decisions + 1, COUNTER_MAX)

        request, outcome = self.dequeue(queue, retry)
        self._apply_outcome(queue, outcome)

        # Credit return
        if request is None:
            self.credits += 1
        else:
            self.request_fifo.append(request)
            if self.auto_send:
                self.take_request()
        return request, outcome

    def take_request(self):
        if not self.request_fifo:
            return None
        request = self.request_fifo.popleft()
        self.requests_taken = min(self.requests_taken + 1, COUNTER_MAX)
        self.credits += 1
        return request

    @property
    def tick_count(self):
        return self.ticks & STAMP_MASK

    def tick(self):
        self.ticks += 1

        # Refill sweep
        for host in range(HOSTS):
            self.active_bits[host] |= self.deferred_bits[host]
            self.deferred_bits[host] = 0

        # Token scrubber
        if self.scrubber:
            for bank in self.banks:
                for _ in range(SCRUBS_PER_TICK):
                    context = bank.contexts[bank.scrub_index]
                    self._refill(context, bank.profiles[context.profile])
                    bank.scrub_index = (bank.scrub_index + 1) % BANK_QUEUES

    def _activate(self, queue):
        self.active_bits[queue_host(queue)] |= 1 << (queue & 0x3FF)

    def _apply_outcome(self, queue, outcome):
        host = queue_host(queue)
        bit = 1 << (queue & 0x3FF)
        if outcome in (Outcome.EMPTY, Outcome.NULL, Outcome.DEFER):
            self.active_bits[host] &= ~bit
        if outcome == Outcome.DEFER:
            self.deferred_bits[host] |= bit

    def _pick_host(self):
        with_work = [host for host in range(HOSTS) if self.active_bits[host]]
        if not with_work:
            return None

        # Weight 0 is served only when no weighted host has work
        weighted = [host for host in with_work if self.weights[host] > 0]
        eligible = weighted or with_work
        if self.grant_host in eligible and self.grant_used < self.grant_limit:
            return self.grant_host

        # Move the grant on, taking the weight as it stands now
        for step in range(1, HOSTS + 1):
            host = (self.grant_host + step) % HOSTS
            if host in eligible:
                self.grant_host = host
                self.grant_limit = max(self.weights[host], 1)
                self.grant_used = 0
                return host
        raise AssertionError("no eligible host")

    def _next_qid(self, host):
        bits = self.active_bits[host]
        start = self.last_qid[host] + 1
        above = bits >> start
        if above:
            return start + ((above & -above).bit_length() - 1)
        return (bits & -bits).bit_length() - 1

    # BANK DEQUEUE
    def dequeue(self, queue, retry=False):
        bank = self.banks[queue_bank(queue)]
        if retry:
            bank.count("retries")
            return None, Outcome.RETRY
        context = bank.contexts[local_index(queue)]
        if not context.enable or not context.active:
            return None, Outcome.NULL

        profile = bank.profiles[context.profile]
        self._refill(context, profile)

        # Release rule
        posted = context.posted
        count = min(MAX_RELEASE, posted, context.to_ring_end)
        if profile.limited:
            count = min(count, context.tokens)
            context.tokens -= count

        request = None
        if count:
            request = {
                "address": context.address(context.fetch),
                "queue": queue,
                "count": count,
                "index": context.fetch,
                "owner": context.owner,
            }
            context.fetch = (context.fetch + count) & INDEX_MASK

        # Outcome
        if posted == count:
            context.active = False
            return request, Outcome.EMPTY
        if profile.limited and context.tokens == 0:
            return request, Outcome.DEFER
        return request, Outcome.KEEP

    def _refill(self, context, profile):
        context.tokens = refilled_tokens(context, profile, self.tick_count)
        context.stamp = self.tick_count

    # CONFIGURATION
    def config_write(self, address, data):
        target = (address >> 20) & 0xF
        local = address & 0xFFFFF
        data &= WORD_MASK
        if target < BANKS:
            self._bank_write(self.banks[target], local, data)
        elif target == TARGET_ALL_BANKS:
            for bank in self.banks:
                self._bank_write(bank, local, data)
        elif target == TARGET_SCHEDULER:
            self._scheduler_write(local, data)
        elif target == TARGET_TOP:
            self._top_write(local, data)

    def config_read(self, address):
        target = (address >> 20) & 0xF
        local = address & 0xFFFFF
        if target < BANKS:
            return self._bank_read(self.banks[target], local)
        if target == TARGET_ALL_BANKS:
            return self._bank_read(self.banks[0], local)
        if target == TARGET_SCHEDULER:
            return self._scheduler_read(local)
        if target == TARGET_TOP:
            return self._top_read(local)
        return 0

    def _bank_write(self, bank, local, data):
        if local < CONTEXT_LIMIT:
            self._context_write(bank.contexts[local >> 3], local & 7, data)
        elif local < PROFILE_LIMIT:
            row = (local - PROFILE_BASE) >> 1
            if local & 1:
                bank.staged_mode = data & 3
            else:
                bank.profiles[row] = Profile(rate=data & 0xFFFF, burst=data >> 16, mode=bank.staged_mode)
        elif BANK_COUNTER_BASE <= local < BANK_COUNTER_BASE + len(BANK_COUNTERS):
            bank.counters[BANK_COUNTERS[local - BANK_COUNTER_BASE]] = 0

    def _context_write(self, context, register, data):
        if register == 0:
            context.base = (context.base & ~0xFFFF_F000) | (data & 0xFFFF_F000)
        elif register == 1:
            context.base = (data << 32) | (context.base & 0xFFFF_F000)
        elif register == 2:
            context.size = data & 0xF
            context.owner = (data >> 8) & 3
            context.profile = (data >> 16) & 0xFF
            context.enable = bool((data >> 31) & 1)
            if not context.enable:
                context.active = False
        elif register == 3:
            context.producer = data & INDEX_MASK
            context.fetch = data >> 16
        elif register == 4:
            context.completion = data & INDEX_MASK
        elif register == 5:
            context.tokens = data & 0xFFFF
            context.stamp = (data >> 16) & STAMP_MASK

    def _bank_read(self, bank, local):
        if local < CONTEXT_LIMIT:
            return self._context_read(bank.contexts[local >> 3], local & 7)
        if local < PROFILE_LIMIT:
            profile = bank.profiles[(local - PROFILE_BASE) >> 1]
            if local & 1:
                return profile.mode
            return (profile.burst << 16) | profile.rate
        if BANK_COUNTER_BASE <= local < BANK_COUNTER_BASE + len(BANK_COUNTERS):
            return bank.counters[BANK_COUNTERS[local - BANK_COUNTER_BASE]]
        return 0

    def _context_read(self, context, register):
        if register == 0:
            return context.base & 0xFFFF_F000
        if register == 1:
            return context.base >> 32
        if register == 2:
            return (context.size | (context.owner << 8) | (context.profile << 16)
                    | (int(context.active) << 30) | (int(context.enable) << 31))
        if register == 3:
            return (context.fetch << 16) | context.producer
        if register == 4:
            return context.completion
        if register == 5:
            return (context.stamp << 16) | context.tokens
        return 0

    def _scheduler_write(self, local, data):
        if WEIGHT_BASE <= local < WEIGHT_BASE + HOSTS:
            self.weights[local - WEIGHT_BASE] = data & 0xFF
        elif local == TICK_PERIOD_ADDRESS:
            self.tick_period = data & 0xFFFF
        elif local == DECISIONS_ADDRESS:
            self.decisions = 0

    def _scheduler_read(self, local):
        if WEIGHT_BASE <= local < WEIGHT_BASE + HOSTS:
            return self.weights[local - WEIGHT_BASE]
        if local == TICK_PERIOD_ADDRESS:
            return self.tick_period
        if local == DECISIONS_ADDRESS:
            return self.decisions
        if local == CREDITS_ADDRESS:
            return self.credits
        return 0

    def _top_write(self, local, data):
        if local == DOORBELLS_TAKEN_ADDRESS:
            self.doorbells_taken = 0
        elif local == REQUESTS_TAKEN_ADDRESS:
            self.requests_taken = 0
        elif local == SCRATCH_ADDRESS:
            self.scratch = data

    def _top_read(self, local):
        if local == DOORBELLS_TAKEN_ADDRESS:
            return self.doorbells_taken
        if local == REQUESTS_TAKEN_ADDRESS:
            return self.requests_taken
        if local == SCRATCH_ADDRESS:
            return self.scratch
        return 0

    # SET-UP HELPER
    def setup_queue(self, queue, base, size, owner, profile=0, producer=0, fetch=0, completion=0, enable=True):
        self.config_write(context_address(queue, 0), base & 0xFFFF_F000)
        self.config_write(context_address(queue, 1), base >> 32)
        self.config_write(context_address(queue, 3), (fetch << 16) | producer)
        self.config_write(context_address(queue, 4), completion)
        self.config_write(context_address(queue, 2),
                          (int(enable) << 31) | (profile << 16) | (owner << 8) | size)

    def setup_profile(self, profile, rate, burst, mode, target=TARGET_ALL_BANKS):
        self.config_write(config_address(target, PROFILE_BASE + 2 * profile + 1), mode)
        self.config_write(config_address(target, PROFILE_BASE + 2 * profile), (burst << 16) | rate)


# PORT TRACE CHECKER
@dataclass
class QueueExpectation:
    base: int
    size: int
    owner: int
    fetch: int
    producer: int
    limited: bool
    rate: int
    burst: int
    tokens: int


class PortChecker:
    # A request seen up to tick_slack ticks after the tick of its dequeue still passes, because the
    # bucket is widened by rate times tick_slack for every window after the first tick.
    def __init__(self, tick_slack=0):
        self.tick_slack = tick_slack
        self.queues = {}
        self.ticks = 0
        self.requests = 0

    @classmethod
    def from_model(cls, model, tick_slack=0):
        checker = cls(tick_slack)
        for queue in range(QUEUES):
            context = model.context(queue)
            if context.enable:
                profile = model.profile_of(queue)
                tokens = refilled_tokens(context, profile, model.tick_count)
                checker.setup(queue, base=context.base, size=context.size, owner=context.owner,
                              fetch=context.fetch, producer=context.producer, limited=profile.limited,
                              rate=profile.rate, burst=profile.burst, tokens=tokens)
        return checker

    def setup(self, queue, base, size, owner, fetch=0, producer=None, limited=False, rate=0, burst=0, tokens=None):
        self.queues[queue] = QueueExpectation(
            base=base & BASE_MASK, size=size, owner=owner, fetch=fetch & INDEX_MASK,
            producer=fetch & INDEX_MASK if producer is None else producer & INDEX_MASK,
            limited=limited, rate=max(rate, 1) if limited else rate, burst=burst,
            tokens=burst if tokens is None else tokens)

    def doorbell(self, host, word, accepted=None):
        fields = unpack_doorbell(word)
        expectation = self.queues.get(fields["queue"])
        # Without the bank's verdict a doorbell from the owner is taken, because the checker's fetch
        # index lags the bank's by the requests in flight and cannot apply the ring-size rule.
        if accepted is None:
            accepted = expectation is not None and expectation.owner == host
        if accepted:
            if expectation is None:
                raise CheckError(f"doorbell accepted for queue {fields['queue']:#05x}, which is not set up")
            expectation.producer = fields["producer"]
        return accepted

    def tick(self):
        self.ticks += 1
        for expectation in self.queues.values():
            if expectation.limited:
                burst = expectation.burst + expectation.rate * self.tick_slack
                expectation.tokens = min(burst, expectation.tokens + expectation.rate)

    def request(self, request):
        if isinstance(request, int):
            request = unpack_request(request)
        self.requests += 1
        queue = request["queue"]
        where = f"request {self.requests} (queue {queue:#05x}, index {request['index']:#06x})"
        expectation = self.queues.get(queue)
        if expectation is None:
            raise CheckError(f"{where}: queue is not set up")
        if request.get("reserved", 0):
            raise CheckError(f"{where}: reserved bits set")
        if request["owner"] != expectation.owner:
            raise CheckError(f"{where}: owner {request['owner']}, expected {expectation.owner}")
        count = request["count"]
        if not 1 <= count <= MAX_RELEASE:
            raise CheckError(f"{where}: count {count} outside 1..8")

        # Order, repeats and losses
        if request["index"] != expectation.fetch:
            kind = "repeated" if (expectation.fetch - request["index"]) & INDEX_MASK < 0x8000 else "skipped"
            raise CheckError(f"{where}: {kind} descriptors, expected first index {expectation.fetch:#06x}")
        if count > (expectation.producer - expectation.fetch) & INDEX_MASK:
            raise CheckError(f"{where}: count {count} beyond producer {expectation.producer:#06x}")

        # Ring end and address
        entries = 1 << expectation.size
        slot = request["index"] % entries
        if count > entries - slot:
            raise CheckError(f"{where}: count {count} crosses the ring end at slot {slot} of {entries}")
        address = expectation.base + slot * DESCRIPTOR_BYTES
        if request["address"] != address:
            raise CheckError(f"{where}: address {request['address']:#x}, expected {address:#x}")

        # Rate limit
        if expectation.limited:
            if count > expectation.tokens:
                raise CheckError(f"{where}: count {count} above {expectation.tokens} tokens at tick {self.ticks}")
            expectation.tokens -= count

        expectation.fetch = (expectation.fetch + count) & INDEX_MASK

    def finish(self):
        for queue, expectation in sorted(self.queues.items()):
            if expectation.fetch != expectation.producer:
                raise CheckError(f"queue {queue:#05x}: descriptors {expectation.fetch:#06x} "
                                 f"to {expectation.producer:#06x} never fetched")


def check_trace(setups, events, drained=True, tick_slack=0):
    checker = PortChecker(tick_slack)
    for setup in setups:
        checker.setup(**setup)
    for event in events:
        kind = event["kind"]
        if kind == "doorbell":
            word = event["word"] if "word" in event else pack_doorbell(event["queue"], event["producer"])
            checker.doorbell(event["host"], word, event.get("accepted"))
        elif kind == "tick":
            checker.tick()
        elif kind == "request":
            checker.request(event["word"] if "word" in event else event["request"])
        else:
            raise CheckError(f"unknown trace event {kind!r}")
    if drained:
        checker.finish()
    return checker

#!/usr/bin/env python3
"""Ingham-RLP reference model"""

import argparse
import os
import random
import sys

QP_COUNT = 8192
BANKS = 4
BANK_LIMITERS = 256
BUCKET = 2**22 - 1
TICK_MOD = 2**18
LINE_RATE_RESET = 20480
RETRY_MAX = 65535


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def retry_bounds(need, tokens, rate):
    """Return the lowest and highest retry allowed for a verdict that is not eligible."""
    if rate == 0:
        exact = RETRY_MAX
    else:
        exact = min(RETRY_MAX, ceil_div(need - tokens, rate))
    if exact == RETRY_MAX:
        return exact, exact
    return exact, min(RETRY_MAX, exact + ceil_div(exact, 16) + 1)


class Limiter:
    def __init__(self, rate, tick):
        self.rate = rate
        self.tokens = 0
        self.last = tick

    def refill(self, tick):
        elapsed = (tick - self.last) % TICK_MOD
        if 0 < elapsed < TICK_MOD // 2:
            self.tokens = min(BUCKET, self.tokens + self.rate * elapsed)
            self.last = tick


class Verdict:
    def __init__(self, eligible, retry_low, retry_high):
        self.eligible = eligible
        self.retry_low = retry_low
        self.retry_high = retry_high

    def accepts(self, eligible, retry):
        return eligible == self.eligible and self.retry_low <= retry <= self.retry_high

    def __repr__(self):
        return f"Verdict(eligible={self.eligible}, retry={self.retry_low}..{self.retry_high})"


class RlpModel:
    """Verdicts, token state, claims and releases as seen at the ports.

    Limiters are kept per QP, because a limiter belongs to exactly one QP
    while it is claimed. The bank of each claim follows the allocator's
    round-robin order, starting after bank last_bank.
    """

    def __init__(self, line_rate=LINE_RATE_RESET, last_bank=BANKS - 1):
        self.line_rate = line_rate
        self.limiters = {}
        self.bank_of = {}
        self.free_count = [BANK_LIMITERS] * BANKS
        self.last_bank = last_bank
        self.claims = 0
        self.releases = 0
        self.claim_fails = 0
        self.verdicts = 0

    def event(self, qp, rate, tick):
        """Apply an event accepted at tick and return its action."""
        mapped = qp in self.limiters
        if rate >= self.line_rate:
            if not mapped:
                return "none"
            del self.limiters[qp]
            self.free_count[self.bank_of.pop(qp)] += 1
            self.releases += 1
            return "release"
        if mapped:
            limiter = self.limiters[qp]
            limiter.refill(tick)
            limiter.rate = rate & 0xFFFF
            return "update"
        for step in range(1, BANKS + 1):
            bank = (self.last_bank + step) % BANKS
            if self.free_count[bank] > 0:
                self.free_count[bank] -= 1
                self.last_bank = bank
                self.bank_of[qp] = bank
                self.limiters[qp] = Limiter(rate & 0xFFFF, tick)
                self.claims += 1
                return "claim"
        self.claim_fails += 1
        return "failed claim"

    def query(self, qp, length, tick):
        """Apply a query accepted at tick and return its verdict."""
        if not 1 <= length <= 16383:
            raise ValueError(f"length {length} out of range")
        self.verdicts += 1
        limiter = self.limiters.get(qp)
        if limiter is None:
            return Verdict(1, 0, 0)
        limiter.refill(tick)
        need = 16 * length
        if limiter.tokens >= need:
            limiter.tokens -= need
            return Verdict(1, 0, 0)
        low, high = retry_bounds(need, limiter.tokens, limiter.rate)
        return Verdict(0, low, high)

    def tokens(self, qp):
        limiter = self.limiters.get(qp)
        return None if limiter is None else limiter.tokens


# Directed cases for the top-level bench
#
# One line of 24 hex digits per operation: kind (0 query, 1 event), QP,
# length or rate, tick, cycle within the tick, and for a query the expected
# eligible bit and retry bounds. Ticks count from the case's first tick.
# A line of F ends the case.

GUARD_TICKS_AFTER_EVENT = 10
GUARD_TICKS_BEFORE_EVENT = 4


class CaseWriter:
    def __init__(self, model):
        self.model = model
        self.lines = []
        self.last_event_tick = {}
        self.last_query_tick = {}
        self.slot = {}

    def _slot(self, kind, tick, sub):
        key = (kind, tick, sub)
        if key in self.slot:
            raise ValueError(f"two operations of kind {kind} at tick {tick} cycle {sub}")
        self.slot[key] = True

    def event(self, qp, rate, tick, sub=0):
        if tick - self.last_query_tick.get(qp, -100) < GUARD_TICKS_BEFORE_EVENT:
            raise ValueError(f"event on qp {qp} at tick {tick} too close to a query")
        self._slot(1, tick, sub)
        self.model.event(qp, rate, tick)
        self.last_event_tick[qp] = tick
        self.lines.append((1, qp, rate, tick, sub, 0, 0, 0))

    def query(self, qp, length, tick, sub):
        if tick - self.last_event_tick.get(qp, -100) < GUARD_TICKS_AFTER_EVENT:
            raise ValueError(f"query on qp {qp} at tick {tick} too close to an event")
        self._slot(0, tick, sub)
        verdict = self.model.query(qp, length, tick)
        self.last_query_tick[qp] = tick
        self.lines.append((0, qp, length, tick, sub, verdict.eligible, verdict.retry_low, verdict.retry_high))
        return verdict

    def burst(self, qp_lengths, tick):
        """Queries on consecutive cycles of one tick."""
        return [self.query(qp, length, tick, sub) for sub, (qp, length) in enumerate(qp_lengths)]

    def write(self, path):
        with open(path, "w") as handle:
            for kind, qp, value, tick, sub, eligible, low, high in self.lines:
                handle.write(f"{kind:01x}{qp:04x}{value:05x}{tick:04x}{sub:01x}{eligible:01x}{low:04x}{high:04x}\n")
            handle.write("f" * 24 + "\n")


def back_to_back_case(seed=1):
    """Back-to-back queries on one limiter, with every rule of the contract met once."""
    rng = random.Random(seed)
    case = CaseWriter(RlpModel())
    first, second, unmapped = 100, 101, 102

    # Claim, then drain in one tick and refill across ticks
    case.event(first, 4096, 0)
    case.burst([(first, n) for n in (1000, 1000, 600, 560, 1, 1, 16383)], 10)
    case.burst([(first, n) for n in (256, 1, 255)], 11)
    case.burst([(first, n) for n in (100, 100, 100, 100)], 13)

    # Rate 0 and rate 1 give the saturated retry
    case.event(first, 0, 17)
    case.burst([(first, n) for n in (1, 1, 16383)], 27)
    case.event(first, 1, 31)
    case.burst([(first, n) for n in (16383, 1, 2, 16)], 41)

    # A full bucket: sixteen largest packets, then a deficit
    case.event(first, 20479, 45, 3)
    case.burst([(first, 16383)] * 16, 300)
    case.burst([(first, 16383), (first, 1)], 301)

    # Release, then the QP is unmapped until claimed again
    case.event(first, 20480, 305)
    case.burst([(first, 16383), (unmapped, 5)], 315)
    case.event(first, 9000, 319)
    case.event(second, 12000, 319, 4)
    case.burst([(first, 1), (second, 1), (first, 20), (second, 20)], 329)

    # Random lengths on the two QPs of one map word
    tick = 330
    for _ in range(60):
        tick += rng.choice((0, 1, 1, 2, 5))
        count = rng.randint(1, 16)
        pairs = []
        for _ in range(count):
            qp = rng.choice((first, second))
            tokens = case.model.tokens(qp)
            if rng.random() < 0.6:
                length = max(1, min(16383, tokens // 16 + rng.randint(-3, 3)))
            else:
                length = rng.randint(1, 2000)
            pairs.append((qp, length))
        case.burst(pairs, tick)
        tick += 1
        if rng.random() < 0.15:
            tick += GUARD_TICKS_BEFORE_EVENT
            case.event(rng.choice((first, second)), rng.randint(0, 20479), tick)
            tick += GUARD_TICKS_AFTER_EVENT
    return case


def self_test():
    checks = 0

    def check(condition, message):
        nonlocal checks
        checks += 1
        if not condition:
            raise AssertionError(message)

    print("self-test: retry bounds")
    check(retry_bounds(16, 0, 16) == (1, 3), "one tick of deficit")
    check(retry_bounds(262128, 0, 0) == (RETRY_MAX, RETRY_MAX), "rate 0")
    check(retry_bounds(262128, 0, 1) == (RETRY_MAX, RETRY_MAX), "saturated retry")
    check(retry_bounds(160, 0, 16) == (10, 12), "ten ticks")
    check(retry_bounds(16 * 16383, 0, 5) == (52426, 55704), "long retry")

    print("self-test: refill, debit and the bucket")
    model = RlpModel()
    check(model.event(7, 4096, 0) == "claim", "claim")
    check(model.query(7, 1, 0).eligible == 0, "no tokens at the claim tick")
    check(model.query(7, 256, 1).eligible == 1, "one tick of refill")
    check(model.tokens(7) == 0, "debit")
    model.event(7, 20479, 2)
    model.query(7, 1, 2000)
    check(model.tokens(7) == BUCKET - 16, "bucket saturates")

    print("self-test: overtaken ticks and the 18-bit wrap")
    model = RlpModel()
    model.event(9, 10, TICK_MOD - 5)
    check(model.query(9, 1, 3).eligible == 1, "refill across the wrap")
    check(model.tokens(9) == 80 - 16, "eight ticks across the wrap")
    model.query(9, 1, 2)
    check(model.tokens(9) == 48, "an earlier tick gives no refill")
    model = RlpModel()
    model.event(9, 1, 0)
    model.query(9, 16383, 2**17 - 1)
    check(model.tokens(9) == 2**17 - 1, "elapsed just below 2**17")

    print("self-test: claims, releases, failed claims and LINE_RATE")
    model = RlpModel()
    banks = []
    for qp in range(1024):
        check(model.event(qp, 100, 0) == "claim", "claim")
        banks.append(model.bank_of[qp])
    check(banks[:8] == [0, 1, 2, 3, 0, 1, 2, 3], "round-robin order")
    check(model.event(5000, 100, 0) == "failed claim", "pool exhausted")
    check(model.event(5000, 30000, 0) == "none", "unmapped at line rate")
    check(model.event(6, 20480, 0) == "release", "release")
    check(model.free_count == [0, 0, 1, 0], "release frees its bank")
    check(model.event(5000, 100, 0) == "claim" and model.bank_of[5000] == 2, "claim goes to the free bank")
    check((model.claims, model.releases, model.claim_fails) == (1025, 1, 1), "counters")
    model.line_rate = 1000
    check(model.event(7, 1000, 0) == "release", "lowered LINE_RATE releases")
    check(model.event(7, 999, 0) == "claim", "below LINE_RATE claims")
    check(model.query(8000, 5, 0).accepts(1, 0), "unmapped query")

    print("self-test: directed case")
    case = back_to_back_case()
    replay = RlpModel()
    for kind, qp, value, tick, sub, eligible, low, high in case.lines:
        if kind == 1:
            replay.event(qp, value, tick)
        else:
            check(replay.query(qp, value, tick).accepts(eligible, low), "case replays")
    check(sum(1 for line in case.lines if line[0] == 0) > 200, "case size")
    print(f"self-test passed, {checks} checks")


def main():
    parser = argparse.ArgumentParser(description="Ingham-RLP reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--write-cases", metavar="DIR", help="write the directed cases into DIR")
    args = parser.parse_args()
    if not args.self_test and not args.write_cases:
        parser.print_help()
        return 1
    if args.self_test:
        self_test()
    if args.write_cases:
        os.makedirs(args.write_cases, exist_ok=True)
        path = os.path.join(args.write_cases, "back_to_back.hex")
        case = back_to_back_case()
        case.write(path)
        queries = sum(1 for line in case.lines if line[0] == 0)
        print(f"wrote {path}: {queries} queries, {len(case.lines) - queries} events")
    return 0


if __name__ == "__main__":
    sys.exit(main())

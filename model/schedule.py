# Admission and engine cycle model

import argparse
import random
import sys

# planned schedule of a group that finds its engine free, from the header cycle
SCHEDULE = (
    ("beats 1 and 2 accepted", 1, 2),
    ("lambda_inv formed, input RAM pair written and read", 3, 4),
    ("group registers loaded", 5, 5),
    ("front end and rate lookup, first coefficient", 6, 15),
    ("forward pass, 16 coefficients", 16, 31),
    ("traceback, then result register", 32, 36),
    ("output bank written and read, out_data loaded", 37, 39),
    ("output beats 0, 1 and 2 sent", 40, 42),
)

FORWARD_START = SCHEDULE[4][1]
FORWARD_LENGTH = SCHEDULE[4][2] - SCHEDULE[4][1] + 1
BEAT0_AFTER_START = SCHEDULE[7][1] - FORWARD_START

# slot release, in cycles after the forward pass starts
EARLY_RELEASE = FORWARD_LENGTH - 1 - 3
LATE_RELEASE = FORWARD_LENGTH - 1

LATENCY_LIMIT = 56
INTERVAL_LIMIT = 8.0


class Block:
    """Input framing, admission slots, engines and the in-order output port."""

    def __init__(self, engines, admit, release):
        self.engines = engines
        self.admit = admit
        self.release = release
        self.expect = 0
        self.slots = 0
        self.slots_registered = 0
        self.releases = {}
        self.engine_free = [0] * engines
        self.port_free = 0
        self.groups = []

    def in_ready(self):
        # A header needs a free slot as seen by the registered count, which
        # lags a release by one cycle.
        return self.expect != 0 or self.slots_registered < self.admit

    def take_header(self, cycle):
        index = len(self.groups)
        engine = index % self.engines
        start = max(cycle + FORWARD_START, self.engine_free[engine])
        self.engine_free[engine] = start + FORWARD_LENGTH
        release = start + self.release
        self.releases[release] = self.releases.get(release, 0) + 1

        # send results in header order, three beats each
        beat0 = max(start + BEAT0_AFTER_START, self.port_free)
        self.port_free = beat0 + 3
        self.groups.append({"header": cycle, "start": start, "beat1": beat0 + 1})
        self.slots += 1

    def step(self, cycle, valid):
        """Advance one cycle and return whether a beat was transferred."""
        transferred = valid and self.in_ready()
        if transferred:
            if self.expect == 0:
                self.take_header(cycle)
            self.expect = (self.expect + 1) % 3

        # update the slot count at the end of the cycle
        self.slots_registered = self.slots
        self.slots -= self.releases.pop(cycle, 0)
        return transferred


def run(engines, admit, release, arrivals, cycles):
    """Drive the block with a source that offers a beat when arrivals says so.

    A beat once offered is held until it is transferred.
    """
    block = Block(engines, admit, release)
    offered = False
    for cycle in range(cycles):
        offered = offered or arrivals(cycle)
        if block.step(cycle, offered):
            offered = False
    return block.groups


def worst_latency(groups):
    return max(group["beat1"] - group["header"] for group in groups)


def burst_arrivals(burst_groups, gap):
    """Bursts of back-to-back groups separated by idle gaps."""
    period = 3 * burst_groups + gap
    return lambda cycle: cycle % period < 3 * burst_groups


def random_arrivals(seed, probability):
    rng = random.Random(seed)
    return lambda cycle: rng.random() < probability


def latency_over_traffic(engines, admit, release):
    worst = 0
    for burst_groups in range(1, 25):
        for gap in (0, 1, 5, 10, 20, 40, 80, 200):
            groups = run(engines, admit, release, burst_arrivals(burst_groups, gap), 3000)
            worst = max(worst, worst_latency(groups))
    for seed in range(20):
        for probability in (0.1, 0.25, 0.4, 0.6, 0.8, 0.95):
            groups = run(engines, admit, release, random_arrivals(seed, probability), 4000)
            worst = max(worst, worst_latency(groups))
    return worst


def sustained_interval(engines, admit, release):
    groups = run(engines, admit, release, lambda cycle: True, 12000)

    # measure whole periods of the header pattern after the start-up
    count = (len(groups) - 1 - 200) // 12 * 12
    return (groups[200 + count]["header"] - groups[200]["header"]) / count


def first_burst(engines, admit, release, count):
    groups = run(engines, admit, release, burst_arrivals(count, 10 ** 6), 3 * count + 200)
    return groups[:count]


def main():
    parser = argparse.ArgumentParser(description="Granville-TRQ admission cycle model")
    parser.add_argument("--admit", type=int, help="admission slots (default 2 x ENGINES)")
    parser.add_argument("--release-at-end", action="store_true",
                        help="release a slot at the last forward-pass cycle")
    arguments = parser.parse_args()
    release = LATE_RELEASE if arguments.release_at_end else EARLY_RELEASE

    print("planned schedule, engine free, cycle 0 = header accepted")
    for step, first, last in SCHEDULE:
        cycles = f"{first}" if first == last else f"{first} to {last}"
        print(f"  {step:52s} {cycles}")
    print(f"slot release {release} cycles after the forward pass starts "
          f"(position {FORWARD_LENGTH - 1 - release})")
    print()

    # show the first burst at 2 engines
    admit = arguments.admit or 4
    print(f"five back-to-back headers, ENGINES = 2, ADMIT = {admit}")
    for index, group in enumerate(first_burst(2, admit, release, 5)):
        print(f"  group {index}: header {group['header']:3d}, forward pass {group['start']:3d}, "
              f"beat 1 {group['beat1']:3d}, latency {group['beat1'] - group['header']}")
    print()

    print("ENGINES  ADMIT  max latency  group interval")
    misses = []
    for engines in (1, 2, 3):
        admit = arguments.admit or 2 * engines
        latency = latency_over_traffic(engines, admit, release)
        interval = sustained_interval(engines, admit, release)
        print(f"{engines:7d}  {admit:5d}  {latency:11d}  {interval:14.2f}")
        if engines == 2 and latency > LATENCY_LIMIT:
            misses.append(f"latency {latency} over {LATENCY_LIMIT} cycles")
        if engines == 2 and interval > INTERVAL_LIMIT:
            misses.append(f"interval {interval:.2f} over {INTERVAL_LIMIT} cycles")
    print()

    # contrast the cases that early release and the default ADMIT avoid
    late = sustained_interval(2, 4, LATE_RELEASE)
    print(f"release at the end of the forward pass, ENGINES = 2, ADMIT = 4: "
          f"interval {late:.2f}")
    wide = latency_over_traffic(2, 5, EARLY_RELEASE)
    print(f"ADMIT = 5, ENGINES = 2: max latency {wide}")
    print()

    if misses:
        print("FAIL: ENGINES = 2 " + ", ".join(misses))
        sys.exit(1)
    print(f"PASS: ENGINES = 2 meets {LATENCY_LIMIT} cycles latency and "
          f"{INTERVAL_LIMIT} cycles per group")


if __name__ == "__main__":
    main()

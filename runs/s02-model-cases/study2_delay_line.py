import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import canceller as model

SLOT = model.SLOT_CYCLES
RELEASE = "2.2"
BURST_EDGE = 100
STROBES = 50
DELAYS = range(5, 10)


def classify(found, expected):
    if found == expected:
        return "aligned"
    if isinstance(expected, int) and isinstance(found, int):
        return {-1: "one older", 1: "one newer"}.get(found - expected, f"off {found - expected}")
    if isinstance(expected, int) and expected == 0 and found == model.ZERO:
        return "one older"
    if isinstance(expected, int) and found == model.ZERO:
        return "zero"
    return f"{found} for {expected}"


# FIRST BURST AFTER THE LOAD
# Same construction and expected slots as first_burst_misreads in the model's tests, with the first sample's jitter
# free and 50 strobes instead of 24.

def first_burst(offset, zeros, lead, delay, jitter):
    tx_edges = {BURST_EDGE + SLOT * k - lead + jitter.get(k, 0): k for k in range(STROBES + 2)}
    dl_edges = [BURST_EDGE + SLOT * n for n in range(STROBES)]
    ready_edge = BURST_EDGE - lead - SLOT * zeros - (offset or SLOT)
    reads = model.delay_line_reads(tx_edges, dl_edges, delay, RELEASE, ready_edge)
    shift = delay - 1 if lead >= 1 else delay
    outcome = []
    for n, edge in enumerate(dl_edges):
        index = n + model.LEAD - shift
        expected = index if index >= 0 else model.ZERO if index >= -zeros else None
        outcome.append((index, expected, reads[edge]))
    return outcome


def transmit_reads(outcome):
    return [(index, classify(found, expected)) for index, expected, found in outcome if index >= 0]


def study_first_burst():
    print("## (a) first burst after the load, release 2.2, phase 1 unless stated")
    print(f"# {STROBES} strobes, {STROBES + 2} transmit samples; counted reads are those whose expected slot holds a "
          "transmit sample (index >= 0)")
    for name, jitter in (("all late", {k: 1 for k in range(STROBES + 2)}),
                         ("all late but the first", {k: 1 for k in range(1, STROBES + 2)}),
                         ("first late only", {0: 1})):
        print(f"# case: {name}")
        for delay in DELAYS:
            row = Counter()
            per_offset = []
            for offset in range(SLOT):
                for zeros in (1, 3):
                    reads = transmit_reads(first_burst(offset, zeros, 1, delay, jitter))
                    tally = Counter(kind for _, kind in reads)
                    row.update(tally)
                    per_offset.append(f"{offset}/{zeros}:{len(reads) - tally['aligned']}of{len(reads)}")
            print(f"delay={delay} totals={dict(row)}")
            print(f"  misread per offset/zeros: {' '.join(per_offset)}")

    print("# case: all late, first sample late, every transmit phase (offset 0 to 17, zeros 1 and 3, DELAY 5 to 9)")
    for lead in range(SLOT):
        tally = Counter()
        for delay in DELAYS:
            for offset in range(SLOT):
                for zeros in (1, 3):
                    jitter = {k: 1 for k in range(STROBES + 2)}
                    tally.update(kind for _, kind in transmit_reads(first_burst(offset, zeros, lead, delay, jitter)))
        print(f"phase={lead} {dict(tally)}")

    print("# case: random jitter -1/0/+1 after a late first sample, 20 patterns per offset/zeros/DELAY, seed 22")
    generator = random.Random(22)
    agree = 0
    disagree = []
    agree_by_strobe = 0
    tally = Counter()
    for delay in DELAYS:
        for offset in range(SLOT):
            for zeros in (1, 3):
                for _ in range(20):
                    jitter = {0: 1}
                    jitter.update({k: generator.choice((-1, 0, 1)) for k in range(1, STROBES + 2)})
                    first_not_late = min(k for k in range(STROBES + 2) if jitter[k] != 1)
                    reads = transmit_reads(first_burst(offset, zeros, 1, delay, jitter))
                    tally.update(kind for _, kind in reads)
                    predicted = [(index, "one older" if index < first_not_late else "aligned") for index, _ in reads]
                    by_strobe = [(index, "one older" if index + delay - 5 < first_not_late else "aligned")
                                 for index, _ in reads]
                    agree_by_strobe += by_strobe == reads
                    if predicted == reads:
                        agree += 1
                    else:
                        disagree.append((delay, offset, zeros, first_not_late,
                                         [item for item in reads if item[1] != "aligned"]))
    print(f"patterns={agree + len(disagree)} match_rule={agree} differ={len(disagree)} read_totals={dict(tally)}")
    print("rule 1: a read whose expected transmit index is below the first sample that is not late takes one older")
    for item in disagree[:6]:
        print(f"  differ (delay, offset, zeros, first not late, misreads): {item}")
    print(f"rule 2: a read on a strobe before the strobe of the first sample that is not late takes one older: "
          f"matches {agree_by_strobe} of {agree + len(disagree)} patterns")


# READ RULE ACROSS A DOWNLINK PAUSE

def most_recent(tx_edges, edge, rank):
    """rank-th most recent transmit write that counts before a read at edge (1 is the most recent)."""
    written = sorted(index for tx_edge, index in tx_edges.items() if tx_edge < edge)
    return written[-rank] if len(written) >= rank else None


def study_pause():
    print("## (b) read rule across a downlink pause, uplink on time, release 2.2")
    for lead in (1, 9, 17):
        for delay in (5, 7, 9):
            for missing in (1, 3, 5):
                count = 60
                tx_edges = {BURST_EDGE + SLOT * k - lead: k for k in range(count)}
                pause_at = 30
                slots = [k for k in range(count - 2) if not pause_at <= k < pause_at + missing]
                dl_edges = [BURST_EDGE + SLOT * k for k in slots]
                reads = model.delay_line_reads(tx_edges, dl_edges, delay, RELEASE, min(tx_edges) - 5)
                print(f"phase={lead} delay={delay} strobes missing={missing} (slots {pause_at} to "
                      f"{pause_at + missing - 1})")
                print("  n  slot  read@n-4  spec(n-4)  interface(n)  slot-grid")
                first_after = slots.index(pause_at + missing)
                for n in range(first_after - 2, first_after + 6):
                    edge = dl_edges[n]
                    read = reads[dl_edges[n - model.LEAD]]
                    spec = most_recent(tx_edges, dl_edges[n - model.LEAD], delay - model.LEAD)
                    interface = most_recent(tx_edges, edge, delay)
                    grid = slots[n] - (delay - 1)
                    marks = "" if read == spec else " MODEL!=SPEC"
                    marks += "" if spec == interface else " differ"
                    print(f"  {n:2d} {slots[n]:4d} {str(read):>9} {str(spec):>10} {str(interface):>13} "
                          f"{grid:10d}{marks}")


# DOWNLINK MOVED TO PHASE 0

def moved_case(lead, delay, early, late_after, move_slot=30, missing=3, count=70):
    """Uplink on its grid (sample k nominal at BURST_EDGE + 18k) with the given early samples; downlink at phase
    lead until move_slot, then missing strobes, then at phase 0 of the same grid."""
    jitter = {k: -1 for k in early}
    jitter.update({k: 1 for k in late_after})
    tx_edges = {BURST_EDGE + SLOT * k + jitter.get(k, 0): k for k in range(count)}
    dl_edges = [BURST_EDGE + SLOT * k + lead for k in range(move_slot)]
    resume = move_slot + missing
    dl_edges += [BURST_EDGE + SLOT * k for k in range(resume, count - 2)]
    reads = model.delay_line_reads(tx_edges, dl_edges, delay, RELEASE, min(tx_edges) - 5)
    nominal = {BURST_EDGE + SLOT * k: k for k in range(count)}
    outcome = []
    for edge in dl_edges:
        if edge < BURST_EDGE + SLOT * resume:
            continue
        expected = most_recent(nominal, edge, delay - model.LEAD)
        outcome.append((edge, expected, reads[edge]))
    return outcome


def study_moved():
    print("## (c) downlink moved to phase 0 of the same transmit grid, release 2.2")
    print("# reads counted: every read after the move; expected is the (D-4)-th most recent write on the nominal grid")
    generator = random.Random(33)
    for label, early_choices in (("one early sample before the move", True), ("control, none early", False)):
        print(f"# case: {label}; after the move each sample on time or late at random (seed 33)")
        for delay in DELAYS:
            tally = Counter()
            cases = 0
            zero_when_late = 0
            for lead in range(1, SLOT):
                for _ in range(6):
                    early = [generator.randrange(5, 28)] if early_choices else []
                    before_late = [k for k in range(1, 30) if k not in early and generator.random() < 0.3]
                    late_after = [k for k in range(33, 70) if generator.random() < 0.5]
                    outcome = moved_case(lead, delay, early, before_late + late_after)
                    cases += 1
                    for edge, expected, found in outcome:
                        kind = classify(found, expected)
                        tally[kind] += 1
                        if found == model.ZERO:
                            index_meeting = (edge - BURST_EDGE) // SLOT
                            zero_when_late += index_meeting in late_after
            print(f"delay={delay} cases={cases} reads={dict(tally)} zero reads on a late sample's slot edge="
                  f"{zero_when_late}")

    print("# examples, phase 5, early sample 12, late samples 40 and 41 after the move")
    for delay in (5, 9):
        for early in ([12], []):
            outcome = moved_case(5, delay, early, [40, 41])
            text = " ".join(f"{(edge - BURST_EDGE) // SLOT}:{expected}->{found}" for edge, expected, found in outcome[:14])
            print(f"delay={delay} early={early} slot:expected->read {text}")


if __name__ == "__main__":
    study_first_burst()
    study_pause()
    study_moved()

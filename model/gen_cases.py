# Writes the bench's vector files under tests/cases from the reference model
import copy
import random
import sys
from pathlib import Path

from uls_model import (
    LCGS, LIST_LENGTH, LONG_UNITS, QUEUE_MAX, SERVED_MAX, SHORT_UNITS, USERS, UlsRank,
    averaging_shift, grant_message, lcg_weights, long_bsr, short_bsr, sweep_request, unpack_list,
    user_config,
)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Streams, numbered as their last-beat counters
BSR = 0
GRANT = 1

# Item kinds and wait counters of the vector format
BEAT = 0
WAIT = 1
RESET = 2
END = 3
BOUNDARY = 1
ORDER = 2

COUNT_LISTS = 2
COUNT_IDLE = 3
COUNT_TOPK_BEATS = 4
COUNT_RESETS = 5

# Rough cycle costs for the estimate
CYCLES_CLEAR = 260
CYCLES_PACKET = 6
CYCLES_SWEEP = 300
CYCLES_PASS = 520


def stimulus_word(kind, data, header=0, last=0):
    return kind << 66 | last << 65 | header << 64 | data


def list_word(kind, data=0, user=0, last=0):
    return kind << 66 | last << 65 | user << 64 | data


def list_words(topk_beats):
    words = [list_word(BOUNDARY) if beat is None else list_word(BEAT, *beat) for beat in topk_beats]
    return words + [list_word(END)]


def order_word(grant, bsr, skip):
    """The lists for grant message `grant` before s_bsr packet `bsr` follow in `skip` lines,
    up to and including their END. The lists for the other order come after them."""
    return list_word(ORDER, skip << 32 | grant << 16 | bsr)


class Case:
    """One test case: the global request order, the model run on it and the stimulus files."""

    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.model = UlsRank()
        self.lines = ([], [])
        self.last_beats = [0, 0]
        self.waited = [0, 0]
        self.resets = 0
        self.resets_waited = [0, 0]
        self.sweep_packets = 0
        self.reset_cycles = 0
        self.branches = [((), self.model)]
        self.races = []

    # Order rule
    def follow(self, stream):
        """Wait, before a new request on stream, for all earlier requests of the other stream."""
        other = 1 - stream
        if self.resets_waited[stream] < self.resets:
            self.wait(stream, COUNT_RESETS, self.resets)
            self.resets_waited[stream] = self.resets
        if self.waited[stream] < self.last_beats[other]:
            self.wait(stream, other, self.last_beats[other])
            self.waited[stream] = self.last_beats[other]

    def send(self, stream, beats):
        self.follow(stream)
        self.beats(stream, beats)

    def beats(self, stream, beats):
        self.record(stream, beats)
        for _, model in self.branches:
            (model.send_bsr if stream == BSR else model.send_grant)(beats)

    def record(self, stream, beats):
        for data, header, last in beats:
            self.lines[stream].append(stimulus_word(BEAT, data, header, last))
            self.sweep_packets += int(stream == BSR and header and data >> 60 == 8)
            self.last_beats[stream] += last

    def wait(self, stream, counter, count):
        self.lines[stream].append(stimulus_word(WAIT, counter << 16 | count))

    def reset(self, stream, cycles=4):
        self.follow(stream)
        self.lines[stream].append(stimulus_word(RESET, cycles))
        for _, model in self.branches:
            model.reset()
        self.resets += 1
        self.resets_waited[stream] = self.resets
        self.reset_cycles += cycles

    def race(self, grant, bsr):
        """Send the last beat of a grant message and a one-beat s_bsr packet with no wait between them.

        The block takes them in the order in which their last beats arrive, so every model is
        split in two, one for each order, and lists.hex holds the lists of both from here on.
        The first branch of each split is the grant first, so self.model takes every grant first.
        """
        assert [last for _, _, last in grant] == [1] and [last for _, _, last in bsr] == [1]
        position = len(self.model.topk_beats)
        assert all(len(model.topk_beats) == position for _, model in self.branches)
        self.record(GRANT, grant)
        self.record(BSR, bsr)
        self.races.append((position, self.last_beats[GRANT], self.last_beats[BSR]))

        split = []
        for decisions, model in self.branches:
            other = copy.deepcopy(model)
            model.send_grant(grant)
            model.send_bsr(bsr)
            other.send_bsr(bsr)
            other.send_grant(grant)
            split += [(decisions + (True,), model), (decisions + (False,), other)]
        self.branches = split

    # Requests
    def bsr(self, beats):
        self.send(BSR, beats)

    def grant(self, beats):
        self.send(GRANT, beats)

    def sweep(self, group, prb, tag):
        """Send a sweep request and return the (user, metric) entries of its list."""
        lists = self.lists()
        self.bsr(sweep_request(group, prb, tag))
        assert self.lists() == lists + 1
        return unpack_list(self.model.topk_beats[-9:])[2]

    def lists(self):
        return self.topk_beats() // 9

    def topk_beats(self):
        return sum(beat is not None for beat in self.model.topk_beats)

    # Output
    def write(self, directory):
        folder = directory / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for stream, name in ((BSR, "bsr.hex"), (GRANT, "grant.hex")):
            words = self.lines[stream] + [stimulus_word(END, 0)]
            (folder / name).write_text("".join(f"{word:018x}\n" for word in words))

        words = self.list_tree(self.races, self.branches, 0)
        (folder / "lists.hex").write_text("".join(f"{word:017x}\n" for word in words))

    def list_tree(self, races, branches, start):
        """List lines from topk beat `start` on, with an order line at each race."""
        if not races:
            [(_, model)] = branches
            return list_words(model.topk_beats)[start:]
        position, grant, bsr = races[0]
        head = list_words(branches[0][1].topk_beats)[start:position]
        assert all(list_words(model.topk_beats)[start:position] == head for _, model in branches)
        first = self.list_tree(races[1:], [(d[1:], m) for d, m in branches if d[0]], position)
        second = self.list_tree(races[1:], [(d[1:], m) for d, m in branches if not d[0]], position)
        return head + [order_word(grant, bsr, len(first))] + first + second

    def estimate_cycles(self):
        packets = sum(1 for word in self.lines[BSR] if word >> 66 == BEAT and word >> 64 & 1)
        grant_beats = sum(1 for word in self.lines[GRANT] if word >> 66 == BEAT)
        return (
            CYCLES_CLEAR * (1 + self.resets)
            + self.reset_cycles
            + CYCLES_PACKET * (packets - self.sweep_packets)
            + CYCLES_SWEEP * self.sweep_packets
            + grant_beats
            + CYCLES_PASS * self.model.pass_count
        )


# Stimulus helpers
def pick_users(rng, count, taken=()):
    return sorted(rng.sample(sorted(set(range(USERS)) - set(taken)), count))


def random_bsr(rng, user):
    """A BSR of a random type with indices spread over the tables' useful range."""
    kind = rng.randrange(4)
    if kind < 2:
        return short_bsr(user, rng.randrange(LCGS), rng.randrange(8, 31), truncated=kind == 1)
    lcgs = rng.sample(range(LCGS), rng.randint(1, 4))
    return long_bsr(user, {lcg: rng.randrange(40, 230) for lcg in lcgs}, truncated=kind == 3)


def populate(case, rng, groups, per_group, se_choices=(6, 9, 12, 15), detached=0.1, filled=0.85, taken=()):
    """Configure per_group users in each group, then give most of them a BSR; return the members."""
    users = pick_users(rng, per_group * len(groups), taken)
    rng.shuffle(users)
    members = {group: sorted(users[n * per_group:(n + 1) * per_group]) for n, group in enumerate(groups)}

    for user in users:
        group = next(g for g in groups if user in members[g])
        case.bsr(user_config(user, rng.choice(se_choices), group, attached=rng.random() >= detached))
    for user in users:
        if rng.random() < filled:
            case.bsr(random_bsr(rng, user))
    return members


def served_bytes(rng):
    return rng.choice([0, 255, 256, 1000, 4000, 9000, 20000, 45000, rng.randrange(1, 60000)])


def grant_for(rng, group, ranked):
    return grant_message(group, [(user, served_bytes(rng)) for user, _ in ranked])


# Cases
def workload():
    case = Case("workload", "Sustained run: 10 sweeps of 4 groups with BSR traffic, each list answered by a grant.")
    rng = random.Random(101)
    groups = [0x11, 0x5A, 0xA3, 0xFE]

    case.bsr(lcg_weights([96, 80, 64, 48, 40, 32, 16, 0], 1500))
    case.bsr(averaging_shift(3))
    members = populate(case, rng, groups, 64)
    everyone = sorted(sum(members.values(), []))

    previous = None
    for tag in range(10):
        group = groups[tag % 4]
        for _ in range(6):
            case.bsr(random_bsr(rng, rng.choice(everyone)))
        ranked = case.sweep(group, rng.choice([52, 106, 273]), tag)
        if previous:
            case.grant(grant_for(rng, *previous))
        previous = (group, ranked)
    case.grant(grant_for(rng, *previous))
    return case


def cfg_in_flight():
    case = Case("cfg_in_flight", "Weights, shift and user configuration sent while a sweep or pass is in flight.")
    rng = random.Random(102)
    group_a, group_b = 0x21, 0x84

    case.bsr(lcg_weights([200, 150, 100, 60, 30, 10, 0, 0], 1800))
    case.bsr(averaging_shift(4))
    members = populate(case, rng, [group_a, group_b], 40, filled=1.0)

    # Weights behind a sweep
    case.sweep(group_a, 106, 1)
    case.bsr(lcg_weights([0, 10, 30, 60, 100, 150, 200, 250], 2200))
    ranked_a = case.sweep(group_a, 106, 2)

    # User configuration behind a sweep
    ranked_b = case.sweep(group_b, 106, 3)
    model = case.model
    outside = [u for u in members[group_a] if u not in dict(ranked_a) and sum(model.queues[u])]
    newcomer = max(outside, key=lambda u: model.user_metric(u, 106))
    case.bsr(user_config(newcomer, 15, group_b))
    case.bsr(user_config(ranked_b[0][0], 15, group_b, attached=False))
    case.sweep(group_b, 106, 4)

    # Shift behind a grant, arriving during its pass
    case.grant(grant_for(rng, group_a, ranked_a))
    case.bsr(averaging_shift(1))
    ranked_a = case.sweep(group_a, 106, 5)
    case.grant(grant_for(rng, group_a, ranked_a))
    case.sweep(group_a, 106, 6)
    return case


def pass_pause():
    case = Case("pass_pause", "A sweep of another group pauses an update pass, at its start and half way; "
                              "the pass's own group waits for it, also while the grant is completing, and a "
                              "grant that completes as its group's sweep is taken waits for that sweep.")
    rng = random.Random(103)
    group_a, group_b = 0x3C, 0xC3

    case.bsr(lcg_weights([240, 180, 120, 90, 60, 30, 10, 0], 1900))
    case.bsr(averaging_shift(2))
    members = populate(case, rng, [group_a, group_b], 48, filled=1.0)

    ranked = case.sweep(group_a, 80, 1)
    listed = [user for user, _ in ranked]

    # BSR before the grant: LCG 0 gets 1 unit, which the grant's 1 unit then clears
    case.bsr(long_bsr(listed[2], {0: 20, 1: 150}, truncated=True))
    entries = [(user, served_bytes(rng)) for user in listed]
    entries[2] = (listed[2], 256)
    entries[5] = (listed[5], 256)
    case.grant(grant_message(group_a, entries))

    case.sweep(group_b, 80, 2)

    # BSRs after the grant: applied after the pass has drained its unit
    case.bsr(short_bsr(listed[5], 0, 5))
    outsider = next(u for u in members[group_a] if u not in listed and case.model.attached[u])
    case.bsr(short_bsr(outsider, 1, 28))
    ranked = case.sweep(group_a, 80, 3)
    case.sweep(group_b, 80, 4)

    # A pass paused half way: the rows it has written must not be updated again when it resumes
    case.grant(grant_for(rng, group_a, ranked))
    case.follow(BSR)
    case.wait(BSR, COUNT_IDLE, 300)
    case.sweep(group_b, 80, 5)
    ranked = case.sweep(group_a, 80, 6)
    ranked = sweep_behind_closing_grant(case, rng, group_a, ranked, 7, 1, 0)
    sweep_behind_closing_grant(case, rng, group_a, ranked, 9, 0, 1)
    case.sweep(group_b, 80, 11)
    return case


def sweep_behind_closing_grant(case, rng, group, ranked, tag, beats_left, idle):
    """A sweep of group held behind the previous list while a grant of group completes.

    The sweep request follows the previous sweep at once, so the block holds it until that list
    has left, and takes it three cycles after the list's last beat. The grant's last beat waits
    for all but `beats_left` beats of that list and then `idle` cycles. Without +gaps, (1, 0)
    lands it two cycles ahead of the sweep, which must then wait for the grant's pass, and (0, 1)
    lands it in the cycle where the sweep is taken, so the pass must wait for the sweep.
    Gaps can turn either order round, so the case races the two and lists.hex holds the lists
    of both orders. Returns the entries of the second sweep's list when the grant goes first.
    """
    case.sweep(group, 80, tag)
    message = grant_message(group, [(user, served_bytes(rng)) for user, _ in ranked])
    case.follow(GRANT)
    case.beats(GRANT, message[:-1])
    case.wait(GRANT, COUNT_TOPK_BEATS, case.topk_beats() - beats_left)
    if idle:
        case.wait(GRANT, COUNT_IDLE, idle)
    lists = case.lists()
    case.race(message[-1:], sweep_request(group, 80, tag + 1))
    assert case.lists() == lists + 1

    # The first two branches differ only in this race
    grant_first, sweep_first = (model.topk_beats[-9:] for _, model in case.branches[:2])
    assert grant_first != sweep_first
    return unpack_list(grant_first)[2]


def backpressure():
    case = Case("backpressure", "Three sweeps queued back to back, for a run with m_topk_tready held low.")
    rng = random.Random(104)
    groups = [0x07, 0x70, 0x77]

    case.bsr(lcg_weights([64, 56, 48, 40, 32, 24, 16, 8], 2000))
    members = populate(case, rng, groups, 24)

    ranked = [case.sweep(group, 151, tag) for tag, group in enumerate(groups)]
    case.grant(grant_for(rng, groups[0], ranked[0]))
    for _ in range(4):
        case.bsr(random_bsr(rng, rng.choice(members[groups[1]])))
    for tag, group in enumerate(groups, start=3):
        case.sweep(group, 151, tag)
    return case


def malformed():
    case = Case("malformed", "Every framing error and unknown type on both streams, between good packets.")
    rng = random.Random(105)
    group, other = 0x4D, 0xD4

    # Beats before the first header
    stray_user = 1000
    case.bsr([(user_config(stray_user, 15, group)[0][0], 0, 1), (short_bsr(stray_user, 0, 30)[0][0], 0, 0)])

    case.bsr(lcg_weights([120, 100, 80, 60, 40, 20, 10, 0], 2000))
    case.bsr(averaging_shift(1))
    members = populate(case, rng, [group, other], 24, detached=0.0, taken=[stray_user])
    case.bsr(short_bsr(stray_user, 0, 30))
    ranked = case.sweep(group, 90, 1)
    top, second, third = (user for user, _ in ranked[:3])

    # Grant beats before the first header
    case.grant([(data, 0, last) for data, _, last in grant_message(group, [(top, 250000)])])

    idle = [u for u in members[group] if not sum(case.model.queues[u])]
    empty = idle[0] if idle else members[group][0]
    case.bsr(long_bsr(empty, {}))
    case.bsr(user_config(empty, 15, group))

    # Early last: a long BSR cut to its header, then its orphan second beat
    cut = long_bsr(top, {7: 1})
    case.bsr([(cut[0][0], 1, 1), cut[1]])

    # Missing last, one-beat and two-beat packets
    case.bsr([(short_bsr(empty, 0, 31)[0][0], 1, 0), (0, 0, 1)])
    long_beats = long_bsr(second, {6: 10})
    case.bsr([long_beats[0], (long_beats[1][0], 0, 0), (0x0101010101010101, 0, 1)])

    # Header in mid-packet: the long BSR is dropped, the short BSR behind it counts
    case.bsr([long_bsr(third, {0: 1})[0]] + short_bsr(third, 2, 29))

    # Unknown types, shaped like user configurations that would attach the stray user
    attach = user_config(stray_user, 15, group)[0][0] & ~(0xF << 60)
    for kind in (0, 9, 10, 11, 12, 13, 14, 15):
        beats = [(kind << 60 | attach, 1, 0)] + [(attach, 0, 0)] * (kind % 3)
        beats[-1] = (beats[-1][0], beats[-1][1], 1)
        case.bsr(beats)

    # Weights: early last, missing last, and cut short by a header
    bad_weights = lcg_weights([255] * LCGS, 4095)
    case.bsr([(bad_weights[0][0], 1, 1), bad_weights[1]])
    case.bsr([bad_weights[0], (bad_weights[1][0], 0, 0), (bad_weights[1][0], 0, 1)])
    case.bsr(bad_weights[:1])
    case.bsr(user_config(members[other][0], 3, other))

    # Sweep and shift without their last marks
    case.bsr([(sweep_request(group, 90, 0xEE)[0][0], 1, 0), (0, 0, 1)])
    case.bsr([(averaging_shift(0)[0][0], 1, 0)])
    case.bsr(short_bsr(members[group][1], 1, 25))
    ranked = case.sweep(group, 90, 2)
    ranked_other = case.sweep(other, 90, 3)

    # Grant: header in mid-message, then the message that replaces it
    entries = [(user, 60000) for user, _ in ranked]
    case.grant(grant_message(group, entries[:3])[:-1] + [(entries[2][1] << 32 | entries[2][0], 0, 0)])
    case.grant(grant_message(group, [(u, 3000) for u, _ in ranked[3:6]]))
    ranked = case.sweep(group, 90, 4)

    # Grant: 17 entries dropped, 16 entries taken
    listed = [user for user, _ in ranked]
    seventeen = [(user, 250000) for user in members[group] if user not in listed[:1]][:16] + [(listed[0], 250000)]
    case.grant(grant_message(group, seventeen))
    case.grant(grant_message(group, seventeen[:16]))
    case.grant([(data, 0, last) for data, _, last in grant_message(group, [(listed[0], 250000)])])
    ranked = case.sweep(group, 90, 5)

    # Grant: empty message, and a message of the other group left open by a header
    case.grant(grant_message(group, []))
    case.grant(grant_message(other, [(u, 90000) for u, _ in ranked_other[:4]])[:-1])
    case.grant(grant_message(other, [(ranked_other[5][0], 7000)]))
    case.sweep(group, 90, 6)
    case.sweep(other, 90, 7)
    return case


def saturation():
    case = Case("saturation", "Saturated queues, served bytes, averages and metrics; short and empty lists.")
    rng = random.Random(106)
    full, few, empty = 0x5F, 0x9E, 0xE0

    # Metrics at 4095: all weights 255 and bias 4095
    case.bsr(lcg_weights([255] * LCGS, 4095))
    case.bsr(averaging_shift(0))
    users = pick_users(rng, 40)
    full_users, few_users, none_users = users[:24], users[24:32], users[32:]
    for user in full_users:
        case.bsr(user_config(user, 15, full))
    for n, user in enumerate(full_users):
        if n % 3:
            case.bsr(long_bsr(user, {lcg: 254 for lcg in range(LCGS)}))
        else:
            for lcg in range(LCGS):
                case.bsr(short_bsr(user, lcg, 31, truncated=lcg % 2 == 1))
    case.sweep(full, 511, 1)

    # Served bytes beyond 18 bits, with shift 0 so the averages take them whole
    entries = [(full_users[0], 0xFFFFFFFF), (full_users[1], 300000), (full_users[2], 200000),
               (full_users[2], 100000), (full_users[3], 262143), (full_users[4], 262144),
               (full_users[5], 131072), (full_users[5], 131071), (full_users[6], 131072),
               (full_users[6], 131072), (full_users[7], 65536)]
    case.grant(grant_message(full, entries))

    # Metrics at 1: no weights and no bias
    case.bsr(lcg_weights([0] * LCGS, 0))
    case.sweep(full, 511, 2)
    case.sweep(full, 0, 3)

    # Averages held at the top by repeated saturated grants, shown with fewer users left
    for user in full_users[12:]:
        case.bsr(long_bsr(user, {}))
    case.bsr(averaging_shift(4))
    case.grant(grant_message(full, [(full_users[0], 0x80000000), (full_users[0], 0x80000000)]))
    case.bsr(lcg_weights([0] * LCGS, 287))
    case.sweep(full, 511, 4)

    # Fewer than 16 eligible, and none
    for n, user in enumerate(few_users):
        case.bsr(user_config(user, n % 16, few, attached=n != 7))
        if n not in (3, 4):
            case.bsr(short_bsr(user, n % LCGS, 31 - n))
    for n, user in enumerate(none_users):
        case.bsr(user_config(user, 15, empty, attached=n % 2 == 0))
        if n % 2:
            case.bsr(short_bsr(user, 0, 31))
    case.bsr(lcg_weights([10, 20, 30, 40, 50, 60, 70, 80], 1000))
    case.sweep(few, 300, 5)
    case.sweep(empty, 511, 6)
    case.sweep(0x00, 511, 7)
    return case


def reset_traffic(case, rng, groups):
    """Configuration, BSRs, sweeps and grants that leave a non-trivial state; returns the members."""
    case.bsr(lcg_weights([90, 70, 50, 40, 30, 20, 10, 0], 1700))
    case.bsr(averaging_shift(2))
    members = populate(case, rng, groups, 20)
    ranked = case.sweep(groups[0], 120, 0)
    case.grant(grant_for(rng, groups[0], ranked))
    case.sweep(groups[1], 120, 1)
    return members


def after_reset(case, rng, groups, members):
    """New configuration and traffic after a reset; the first sweeps show the cleared state."""
    comeback = {group: members[group][::2] for group in groups}
    for group in groups:
        for user in comeback[group]:
            case.bsr(user_config(user, 12, group))
    case.sweep(groups[0], 120, 0x80)
    case.sweep(0x00, 120, 0x81)

    for group in groups:
        for user in comeback[group]:
            case.bsr(random_bsr(rng, user))
    ranked = case.sweep(groups[0], 120, 0x82)
    case.grant(grant_for(rng, groups[0], ranked))
    case.sweep(groups[0], 120, 0x83)

    case.bsr(lcg_weights([30, 60, 90, 120, 150, 180, 210, 240], 1200))
    case.bsr(averaging_shift(6))
    ranked = case.sweep(groups[1], 120, 0x84)
    case.grant(grant_for(rng, groups[1], ranked))
    case.sweep(groups[1], 120, 0x85)


def reset_bsr():
    case = Case("reset_bsr", "A 4-cycle reset between the two beats of a long BSR; the cleared state after it.")
    rng = random.Random(107)
    groups = [0x12, 0x34]
    members = reset_traffic(case, rng, groups)

    case.follow(BSR)
    case.wait(BSR, COUNT_LISTS, case.lists())
    cut = long_bsr(members[groups[0]][1], {0: 200, 5: 150, 7: 90})
    case.bsr(cut[:1])
    case.reset(BSR, 4)
    case.beats(BSR, cut[1:])
    after_reset(case, rng, groups, members)
    return case


def reset_grant():
    case = Case("reset_grant", "A 4-cycle reset after the second entry of a grant message; the rest is dropped.")
    rng = random.Random(108)
    groups = [0x56, 0x78]
    members = reset_traffic(case, rng, groups)

    ranked = case.sweep(groups[0], 120, 0x40)
    case.follow(GRANT)
    case.wait(GRANT, COUNT_LISTS, case.lists())
    cut = grant_for(rng, groups[0], ranked)
    case.grant(cut[:3])
    case.reset(GRANT, 4)
    case.beats(GRANT, cut[3:])
    after_reset(case, rng, groups, members)
    return case


def reset_topk():
    case = Case("reset_topk", "A 4-cycle reset while a list is being sent; that list is lost.")
    rng = random.Random(109)
    groups = [0x9A, 0xBC]
    members = reset_traffic(case, rng, groups)

    beats = case.topk_beats()
    case.sweep(groups[1], 120, 0x40)
    case.follow(BSR)
    case.wait(BSR, COUNT_TOPK_BEATS, beats + 4)
    case.reset(BSR, 4)
    after_reset(case, rng, groups, members)
    return case


def random_mix():
    case = Case("random", "A seeded random mix of every packet type on both streams, malformed ones included.")
    rng = random.Random(110)
    groups = [0x01, 0x40, 0x99, 0xF0]

    case.bsr(lcg_weights([rng.randrange(256) for _ in range(LCGS)], rng.randrange(1024, 3072)))
    members = populate(case, rng, groups, 20, se_choices=range(16), detached=0.15, filled=0.7)
    everyone = sorted(sum(members.values(), []))
    latest = {}
    tag = 0
    while tag < 10:
        choice = rng.random()
        user = rng.choice(everyone)
        if choice < 0.30:
            case.bsr(random_bsr(rng, user))
        elif choice < 0.38:
            case.bsr(user_config(user, rng.randrange(16), rng.choice(groups),
                                 attached=rng.random() < 0.9, avg_reset=rng.random() < 0.3))
        elif choice < 0.42:
            case.bsr(lcg_weights([rng.randrange(256) for _ in range(LCGS)], rng.randrange(4096)))
        elif choice < 0.46:
            case.bsr(averaging_shift(rng.randrange(9)))
        elif choice < 0.60:
            group = rng.choice(groups)
            latest[group] = case.sweep(group, rng.randrange(512), tag)
            tag += 1
        elif choice < 0.72 and latest:
            group = rng.choice(sorted(latest))
            entries = [(u, served_bytes(rng)) for u, _ in latest.pop(group)]
            entries += [(rng.choice(everyone), served_bytes(rng)) for _ in range(rng.randrange(3))]
            rng.shuffle(entries)
            case.grant(grant_message(group, entries[:16]))
        elif rng.random() < 0.5:
            case.bsr(malformed_bsr(rng, user))
        else:
            case.grant(malformed_grant(rng, rng.choice(groups), everyone))
    return case


def malformed_bsr(rng, user):
    """A BSR with one framing error, or a packet of an unknown type."""
    good = long_bsr(user, {rng.randrange(LCGS): rng.randrange(256)})
    fault = rng.randrange(4)
    if fault == 0:
        return [(data, 0, last) for data, _, last in good]
    if fault == 1:
        return [(data, header, 0) for data, header, _ in good] + [(0, 0, 1)]
    if fault == 2:
        return [(good[0][0], 1, 1)] + good[1:]
    kind = rng.choice([0, 9, 10, 11, 12, 13, 14, 15])
    return [(kind << 60 | user, 1, 0), (user, 0, 1)]


def malformed_grant(rng, group, users):
    """A grant message without header mark, with 17 entries, or cut short by the next header."""
    entries = [(user, served_bytes(rng)) for user in rng.sample(users, 17)]
    fault = rng.randrange(3)
    if fault == 0:
        return [(data, 0, last) for data, _, last in grant_message(group, entries[:3])]
    if fault == 1:
        return grant_message(group, entries)
    return grant_message(group, entries[:4])[:-1] + grant_message(group, entries[4:6])


# Buffer size indices read back through the drain
# Each tested estimate sits in front of an anchor of 16 units, and the grant drains the
# estimate and 8 units of the anchor, so the 8 units left show the estimate exactly. One pass
# drains at most DRAIN_LIMIT units of a user (SERVED_MAX bytes, rounded up to units), so only
# queues up to DRAIN_LIMIT + 8 units are read back exactly here; large_levels and
# large_saturated read back the others.
ANCHOR_SHORT = SHORT_UNITS.index(16)
ANCHOR_LONG = LONG_UNITS.index(16)
LEFT_AFTER_DRAIN = 8
DRAIN_LIMIT = (SERVED_MAX + 255) // 256
TABLE_TESTS = [("short", index) for index in range(32)] + [("long", index) for index in range(256)]


def paired_index(index):
    """The long index read at the odd LCG beside index; small ones pair with small ones."""
    return 161 - index if index <= 161 else 417 - index


def table_units(kind, index):
    """Units that table_bsr leaves in its user's queues."""
    if kind == "short":
        return SHORT_UNITS[index] + SHORT_UNITS[ANCHOR_SHORT]
    return LONG_UNITS[index] + LONG_UNITS[paired_index(index)] + LONG_UNITS[ANCHOR_LONG]


def table_bsr(case, rng, user, kind, index):
    if kind == "short":
        lcg = rng.randrange(LCGS - 1)
        case.bsr(short_bsr(user, lcg, index, truncated=rng.random() < 0.5))
        case.bsr(short_bsr(user, rng.randrange(lcg + 1, LCGS), ANCHOR_SHORT))
    else:
        lcg = rng.choice([0, 2, 4])
        anchor = lcg + rng.choice([2, 3])
        indices = {lcg: index, lcg + 1: paired_index(index), anchor: ANCHOR_LONG}
        case.bsr(long_bsr(user, indices, truncated=rng.random() < 0.5))


def drain_entries(rng, queues, probes, room):
    """Grant entries that leave LEFT_AFTER_DRAIN units of each anchor, duplicates at the end.

    A split entry's first part has bit 4 set and the parts add up to 1 to 16 bytes past a
    256-byte step, so a sum that lost those 16 bytes would drain one unit less.
    """
    entries = []
    late = []
    for user, units in queues:
        drain = min(units - LEFT_AFTER_DRAIN, DRAIN_LIMIT)
        if room > 0 and rng.random() < 0.7:
            room -= 1
            total = 256 * (drain - 1) + rng.randint(1, 16)
            first = 32 * rng.randrange(total // 32) + 16
            entries.append((user, first))
            late.append((user, total - first))
        else:
            entries.append((user, 256 * drain - rng.randrange(256)))
    for user in probes:
        entries.append((user, 32 * rng.randrange(4) + 16))
        late.append((user, rng.randrange(1, 100)))
    rng.shuffle(entries)
    rng.shuffle(late)
    return entries + late


def table_part(case, rng, users, probes, groups):
    tests = list(TABLE_TESTS)
    rng.shuffle(tests)
    case.bsr(lcg_weights([90, 75, 60, 45, 30, 15, 5, 0], 1500))

    tag = 0
    start = 0
    for number, group in enumerate(groups):
        if start == len(tests):
            break
        size = rng.randint(6, 12)
        if len(tests) - start - size < 6:
            size = len(tests) - start
        members = users[start:start + size]
        member_tests = tests[start:start + size]
        start += size
        group_probes = probes[2 * number:2 * number + 2]

        for user in members + group_probes:
            case.bsr(user_config(user, 15, group))
        for user, (kind, index) in zip(members, member_tests):
            table_bsr(case, rng, user, kind, index)
        for user in group_probes:
            case.bsr(short_bsr(user, rng.randrange(LCGS), rng.randrange(20, 30)))
        ranked = case.sweep(group, 511, tag)
        assert len(ranked) == len(members) + 2

        # Drain with shifts 0 to 3, so the probes' small averages show their low bits
        case.bsr(averaging_shift(number % 4))
        queues = [(user, sum(case.model.queues[user])) for user in members]
        room = 16 - len(members) - 2 * len(group_probes)
        case.grant(grant_message(group, drain_entries(rng, queues, group_probes, room)))
        for (user, units), test in zip(queues, member_tests):
            assert units == table_units(*test)
            if units <= DRAIN_LIMIT + LEFT_AFTER_DRAIN:
                assert sum(case.model.queues[user]) == LEFT_AFTER_DRAIN
        ranked = case.sweep(group, 511, tag + 1)
        assert len(ranked) == len(members) + 2
        tag += 2
    assert start == len(tests)


# Dense sweeps
# Hot users take LCG 0, whose weight puts them above everyone else, with queues whose
# metrics differ by at least 2, so every sorter position carries a distinct top-16 key.
HOT_INDICES = [1, 11, 13, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29]


def dense_part(case, rng, hot_batches, background, group):
    hot_users = sum(hot_batches, [])
    everyone = sorted(hot_users + background)
    case.bsr(lcg_weights([255, 100, 85, 70, 55, 40, 25, 10], 1200))
    case.bsr(averaging_shift(3))
    for user in everyone:
        case.bsr(user_config(user, 15 if user in hot_users else rng.randint(1, 15), group))
    for user in everyone:
        if user in hot_users:
            case.bsr(short_bsr(user, rng.randrange(1, LCGS), rng.randrange(1, 11)))
        else:
            case.bsr(short_bsr(user, rng.randrange(1, LCGS), rng.randrange(1, 31)))

    tag = 0x80
    for prb in (511, 120, 37):
        case.sweep(group, prb, tag)
        tag += 1

    halves = rng.sample(hot_batches[0], 8) + rng.sample(hot_batches[1], 8)
    for hot in hot_batches + [halves, rng.sample(hot_users, 16)]:
        for user, index in zip(hot, rng.sample(HOT_INDICES, 16)):
            case.bsr(short_bsr(user, 0, index))
        ranked = case.sweep(group, 511, tag)
        metrics = [metric for _, metric in ranked]
        assert sorted(user for user, _ in ranked) == sorted(hot)
        assert all(high - low >= 2 for high, low in zip(metrics, metrics[1:]))
        for user in hot:
            case.bsr(short_bsr(user, 0, 0))
        tag += 1

    # A pass over the group, then the lists it leaves
    ranked = case.sweep(group, 300, tag)
    case.grant(grant_for(rng, group, ranked))
    case.sweep(group, 300, tag + 1)


def dense():
    case = Case("dense", "Every buffer size index read back through a drained queue, with duplicate grant "
                         "entries; 320 users in one group, with the top 16 in one batch, in two or spread.")
    rng = random.Random(111)
    batches = rng.sample(range(USERS // 16), 6)
    hot_batches = [list(range(16 * batch, 16 * batch + 16)) for batch in batches]
    rest = [user for user in range(USERS) if user // 16 not in batches]
    rng.shuffle(rest)
    groups = rng.sample([group for group in range(1, 256) if group != 0xD5], 46)
    table_part(case, rng, rest[:288], rest[288:380], groups)
    dense_part(case, rng, hot_batches, rest[380:604], 0xD5)
    return case


# Large entries
# An entry whose queue in table_part is more than one pass can drain shows there only as a
# saturated rate. Here its user holds that one LCG and is drained over as many passes as it
# takes to leave LEFT_AFTER_DRAIN units, up to 64 for 65535 units. A rate of 256 * 8 bytes
# is the only multiple of 256 bytes whose log2_fixed is 176, so a table value one unit off, or a
# queue that ran dry, changes the user's metric or leaves the user out of the list. Each
# entry takes one lookup path here, the even or the odd one by its LCG.
def large_tests():
    return [test for test in TABLE_TESTS if table_units(*test) > DRAIN_LIMIT + LEFT_AFTER_DRAIN]


def full_pass_bytes(rng):
    """Served bytes that drain DRAIN_LIMIT units: at the SERVED_MAX clamp, above it, or just below it."""
    choice = rng.randrange(3)
    if choice == 0:
        return SERVED_MAX
    if choice == 1:
        return rng.randrange(SERVED_MAX + 1, 1 << 32)
    return rng.randint(256 * (DRAIN_LIMIT - 1) + 1, SERVED_MAX)


def large_part(case, rng, tests):
    """Read back each of tests exactly, in groups of up to 16 users with sizes of one magnitude."""
    units_of = {"short": SHORT_UNITS, "long": LONG_UNITS}
    tests = sorted(tests, key=lambda test: (-units_of[test[0]][test[1]], test))
    users = pick_users(rng, len(tests))
    rng.shuffle(users)
    groups = rng.sample(range(256), -(-len(tests) // LIST_LENGTH))
    case.bsr(lcg_weights([40, 200, 120, 10, 250, 75, 160, 95], 1400))

    for number, group in enumerate(groups):
        members = users[LIST_LENGTH * number:LIST_LENGTH * (number + 1)]
        member_tests = tests[LIST_LENGTH * number:LIST_LENGTH * (number + 1)]
        for user in members:
            case.bsr(user_config(user, 15, group))
        for user, (kind, index) in zip(members, member_tests):
            lcg = rng.randrange(LCGS)
            truncated = rng.random() < 0.5
            if kind == "short":
                case.bsr(short_bsr(user, lcg, index, truncated))
            else:
                case.bsr(long_bsr(user, {lcg: index}, truncated))
            assert sum(case.model.queues[user]) == units_of[kind][index]

        # Averaging shifts 0 to 3; every pass drains each member that is still above 8 units
        case.bsr(averaging_shift(number % 4))
        while True:
            entries = []
            for user in members:
                drain = min(sum(case.model.queues[user]) - LEFT_AFTER_DRAIN, DRAIN_LIMIT)
                if drain == DRAIN_LIMIT:
                    entries.append((user, full_pass_bytes(rng)))
                elif drain > 0:
                    entries.append((user, 256 * drain - rng.randrange(256)))
            if not entries:
                break
            rng.shuffle(entries)
            case.grant(grant_message(group, entries))

        assert all(sum(case.model.queues[user]) == LEFT_AFTER_DRAIN for user in members)
        ranked = case.sweep(group, 511, number)
        assert sorted(user for user, _ in ranked) == sorted(members)


def large_levels():
    case = Case("large_levels", "The long buffer sizes over 1,024 units below the top level (indices 162 to "
                                "227) read back exactly through queues drained over up to 61 passes.")
    tests = [test for test in large_tests() if test[0] == "long" and LONG_UNITS[test[1]] < QUEUE_MAX]
    assert tests == [("long", index) for index in range(162, 228)]
    large_part(case, random.Random(112), tests)
    return case


def large_saturated():
    case = Case("large_saturated", "The saturated buffer sizes of 65,535 units (short index 31, long indices "
                                   "228 to 255) read back exactly through queues drained over 64 passes.")
    tests = [test for test in large_tests() if test[0] == "short" or LONG_UNITS[test[1]] == QUEUE_MAX]
    assert tests == [("short", 31)] + [("long", index) for index in range(228, 256)]
    large_part(case, random.Random(113), tests)
    return case


# Zero rates
def release_1_1_list(model, group, prb):
    """The users that a sweep would list if a zero rate did not leave a user out."""
    keys = sorted(((model.user_metric(user, prb), -user) for user in range(USERS)
                   if model.attached[user] and model.group[user] == group and sum(model.queues[user])),
                  reverse=True)
    return [-negative_user for _, negative_user in keys[:16]]


def zero_rate():
    case = Case("zero_rate", "Users with se_index 0 hold data in most sweeps and are never listed, also where "
                             "release 1.1 would fill the list with them; sweeps with prb 0 list nobody; a grant "
                             "message without its header mark after a complete one is dropped.")
    rng = random.Random(112)
    first, group, other = 0x05, 0x2B, 0xB2

    # Reset weights and bias: user 5 (se_index 0, 1 unit) above user 9 in release 1.1
    case.bsr(averaging_shift(0))
    case.bsr(user_config(5, 0, first))
    case.bsr(user_config(9, 15, first))
    case.grant(grant_message(first, [(9, 30000)]))

    # A message without its header mark right after a complete one is dropped whole
    case.grant([(data, 0, last) for data, _, last in grant_message(first, [(9, 20000)])])
    case.bsr(short_bsr(5, 3, 1))
    case.bsr(short_bsr(9, 0, 24))
    case.bsr(short_bsr(9, 1, 18))
    assert release_1_1_list(case.model, first, 100) == [5, 9]
    assert case.sweep(first, 100, 0) == [(9, 2042)]

    # LCG 0 takes the top weight, and only users with se_index 0 report data in it
    case.bsr(lcg_weights([255, 60, 45, 30, 20, 10, 5, 0], 1600))
    users = pick_users(rng, 40, taken=[5, 9])
    silent, active, others = users[:20], users[20:32], users[32:]
    rng.shuffle(silent)
    for user in silent:
        case.bsr(user_config(user, 0, group))
    for user, se_index in zip(active, [1, 2, 4, 8, 15, 3, 5, 9, 11, 12, 13, 6]):
        case.bsr(user_config(user, se_index, group))
    for n, user in enumerate(others):
        case.bsr(user_config(user, 0 if n < 6 else 7, other))
    for user in silent:
        case.bsr(short_bsr(user, 0, rng.randrange(20, 31)))
    for user in active:
        lcgs = rng.sample(range(1, LCGS), rng.randint(1, 3))
        case.bsr(long_bsr(user, {lcg: rng.randrange(140, 200) for lcg in lcgs}, truncated=rng.random() < 0.5))
    for user in others[:6]:
        case.bsr(random_bsr(rng, user))

    # No PRBs: nobody
    assert len(release_1_1_list(case.model, group, 0)) == 16
    assert case.sweep(group, 0, 1) == []
    ranked = case.sweep(group, 273, 2)
    assert sorted(user for user, _ in ranked) == active

    # Grants move the averages of users with se_index 0 too, and drain their queues
    granted = silent[:4]
    entries = [(user, rng.randrange(12000, 40000)) for user in active + granted]
    rng.shuffle(entries)
    case.grant(grant_message(group, entries))
    case.bsr(averaging_shift(2))
    assert all(case.model.avg[user] for user in granted)
    assert set(release_1_1_list(case.model, group, 511)) <= set(silent)
    ranked = case.sweep(group, 511, 3)
    assert sorted(user for user, _ in ranked) == active

    # se_index set from 0 joins the list, set to 0 leaves it with its data kept
    joining = [(granted[0], 1), (granted[1], 8), (silent[5], 15)]
    for user, se_index in joining:
        case.bsr(user_config(user, se_index, group))
    leaving = active[:2]
    for user in leaving:
        case.bsr(user_config(user, 0, group))
    case.bsr(user_config(active[2], 4, group, attached=False))
    listed = sorted(active[3:] + [user for user, _ in joining])
    for tag, prb in ((4, 1), (5, 256)):
        ranked = case.sweep(group, prb, tag)
        assert sorted(user for user, _ in ranked) == listed

    # Another group holding data only at se_index 0
    assert case.sweep(other, 300, 6) == []
    case.bsr(user_config(others[0], 2, other))
    assert [user for user, _ in case.sweep(other, 300, 7)] == [others[0]]

    # A pass with users that left, then the list after it
    ranked = case.sweep(group, 100, 8)
    case.grant(grant_for(rng, group, ranked + [(user, 0) for user in leaving]))
    ranked = case.sweep(group, 100, 9)
    assert sorted(user for user, _ in ranked) == listed
    return case


# The cases of the twelve bench runs of design.json, and those of the [[extra_bench]] runs
BUILDERS = [workload, cfg_in_flight, pass_pause, backpressure, malformed, saturation,
            reset_bsr, reset_grant, reset_topk, random_mix, dense, zero_rate]
EXTRA_BUILDERS = [large_levels, large_saturated]


def build_cases():
    return [build() for build in BUILDERS + EXTRA_BUILDERS]


README = """\
Test cases
==========

Each folder holds the vectors of one bench run, selected with ``+test=NAME``:
``bsr.hex`` and ``grant.hex`` drive the s_bsr and s_grant streams, and
``lists.hex`` holds the expected m_topk beats. The files are generated by
``model/gen_cases.py`` from the reference model ``model/uls_model.py``;
do not edit them by hand. To regenerate them, run from the project root::

    python3 model/gen_cases.py

The generator uses fixed seeds, so the files only change when the model or the
generator changes. Where the order of two requests depends on ``+gaps``,
``+stall`` or ``+stall_hold``, ``lists.hex`` holds the lists of both orders
(see Order lines below). Every other list is the same in every run.

Cases
-----

"""

README_NOTES = """
The twelve bench runs of ``design.json`` (``tb/plusargs.txt``) take the first
twelve cases. ``large_levels`` and ``large_saturated`` run in ``make
extra-bench``, which ``make ci`` calls, and in the coverage and mutant checks as
the ``[[extra_bench]]`` of ``signoff/uls_rank.toml``. Sign-off's gate simulation
does not run them.

Large buffer sizes
------------------

In ``dense`` a grant pass drains each tested queue once, by at most 1,024 units,
and the 8 units that it leaves show the buffer size exactly where the queue held
at most 1,032 units. The queues of the 95 larger table entries (short index 31,
long indices 162 to 255) keep at least 37,705 units after that pass, so a sweep
sees their rate only at the PRB budget's limit. ``large_levels`` and
``large_saturated`` read back those 95 entries to the unit, each from a queue
that holds that one LCG, drained over as many passes as it takes to leave 8
units. A rate of 8 units, 2,048 bytes, is the only multiple of 256 bytes whose
fixed-point log2 (``log2_fixed`` in the model) is 176, so an entry one unit off
changes the user's metric, and one that runs dry leaves the user out of the
list. ``test_extra_cases_show_every_large_entry`` in ``model/test_model.py``
replays the two cases in the model with each of the 95 entries one unit off, and
every such model makes other lists.

Order lines
-----------

The specification orders requests across the two input streams by the cycle in
which each last beat is accepted, and a grant message goes first within one
cycle. Where a case leaves that order open, the generator runs the model once
for each order and writes both sets of lists behind an order line:

=====  ===============================================================
Bits   Field
=====  ===============================================================
67:66  2
47:32  number of lines of the lists for the grant first, up to and
       including their end line
31:16  grant message, counted by last beats from 1
15:0   s_bsr packet, counted by last beats from 1
=====  ===============================================================

The lists for the s_bsr packet first follow those lines. The bench notes, for
each grant message, how many s_bsr packets had their last beat accepted in
earlier cycles. When it reaches an order line, it takes the lines of the order
that it saw and prints that order on an ``order:`` line. If the s_bsr packet
has not been taken by then, the run fails.

Only ``pass_pause`` has order lines. In both of its races a grant message of
group 0x3C completes while the sweep request of 0x3C behind it waits for the
previous list. Without gaps the first grant arrives two cycles before the sweep
is taken, and the second in the cycle where it is taken, when the block holds
s_grant_ready low. So one run sees the grant first and then the sweep first.
Random gaps can delay the first grant's last beat past the sweep. Before the
order lines, ``lists.hex`` held only the grant-first lists, and such a run
failed, for example ``+gaps=1 +seed=3`` at m_topk beat 64. The block was not at
fault. It took the sweep's last beat one cycle before the grant's, and ran the
sweep before the pass, as the specification asks.

``pass_pause`` was run with ``+gaps=1`` and seeds 1 to 300, and with ``+gaps=1``
and ``+stall`` at 10, 30 and 60 with seeds 1 to 100 each. All 600 runs pass.
The first race went to the sweep in 18 of the runs with gaps alone and in 16 of
those with stalls. The second race goes to the sweep in every run, because gaps
and stalls only delay the grant. The bench
run of ``design.json`` is ``+test=pass_pause +gaps=1 +seed=1``, which sees the
grant first and then the sweep first. A copy of the RTL whose s_grant_ready
ignores ``sweep_admit`` takes both last beats of the second race in one cycle
and still runs the sweep first. The second race fails it at m_topk beat 82,
where the case without that race passed.

To see the check fail, the two sets of lists behind the first order line were
swapped in a copy of ``pass_pause/lists.hex``, run with ``+cases=DIR``. The
runs without gaps and with ``+gaps=1 +seed=3`` both fail at m_topk beat 64. An
order line that names s_bsr packet 999 fails with "needs the order of grant
message 3 and s_bsr packet 999". ``test_case_check_holds_sweeps_behind_lists``
in ``model/test_model.py`` makes the same kind of edits for the case check.

Surviving mutants
-----------------

``signoff run signoff/uls_rank.toml --only mutants``, with the twelve bench runs
and the two ``[[extra_bench]]`` runs, catches 28 of 30 mutants and 20 of 20
control mutants. The twelve bench runs alone give the same shares (the check's
notes). Its own proof gives up on both survivors after eight time frames.
Neither can change an output, so we answer them with the proofs below rather
than with tests.

======  ========================  ===========================================
Number  Place                     Change
======  ========================  ===========================================
1       rtl/grant_update.sv, 148  ``entry_count == 5'(j)`` stuck at 1, j = 15
24      rtl/metric_lane.sv, 237   ``key[0]`` of lane 1 stuck at 0
======  ========================  ===========================================

Mutant 102 (rtl/grant_update.sv, line 93, ``beat_last`` stuck at 0 in
``!beat_last``) keeps a grant message open after its last beat. Release 1.1's
``random`` case caught it, and no other case did. The zero-rate rule changes
that case's lists, and with them the random draws that follow. In the new
``random`` no list shows the mutant's effect, and it survived. ``zero_rate`` now
sends its first grant message a second time without the header mark. The block
must drop it, while the mutant adds it to the first message and runs a second
pass. The run then fails at m_topk beat 1.

Mutant 1 makes every beat that takes a new entry of the grant table also write
entry 15. Let n be ``entry_count``. We claim that in every cycle n is the same
in both designs, entries 0 to n-1 are valid with the same users and sums, and
entries n to 15 are not valid, except entry 15 of the mutant, which then holds
the user and sum of entry n-1. Reset and every header beat clear the table in
both designs, so the claim holds after them. A beat with a new user writes
entry n in both designs, and in the mutant also entry 15 with the same value,
so entry 15 becomes a copy of the newest entry. A beat with a user that is in
the table matches its entry, and in the mutant perhaps also the copy.
``matched_served`` is then the OR of equal values, so both are written with the
sum that the true design writes, and n stays. With 16 entries the newest entry
is entry 15 itself. Everything that reads the table (``entry_found``,
``matched_served`` and the served bytes of the pass, an OR over the matching
entries) gives the same result with a copy of an entry as without it, so no
output changes in any cycle.

Mutant 24 forces bit 0 of lane 1's key to 0. Lane i reads the users
``{row, i}`` (rtl/bank_seq.sv, line 287), so lane 1 loads ``capture_user[0]``
only with 1. ``stage1_user`` is loaded only from ``capture_user`` while
``capture_valid`` is high, and ``key[0]`` only with ``~stage1_user[0]`` while
``stage1_valid`` is high, and these valid bits are 0 after reset. So every key
that lane 1 writes after reset has bit 0 at 0, the mutant's value. The sorter
takes the lane keys only when ``key_valid[0]`` is high, which happens in the
same cycles as ``key_valid[1]``, because the four lanes share the read timing
and copies of one reset. Nothing else reads the key, so no output changes after
reset. For the same reason synthesis replaces the two low user bits of each lane
by constants (``[[retimed]]`` in ``signoff/uls_rank.toml``).

Coverage holes
--------------

``signoff run signoff/uls_rank.toml --only coverage``, with the twelve bench
runs and the two ``[[extra_bench]]`` runs, reaches 840 of 842 lines and 477 of
478 branches. The twelve bench runs alone give the same shares (the check's
notes). The two lines and the branch are one case item:

===============  ====  =========================================================
File             Line  Why it is not reached
===============  ====  =========================================================
rtl/bank_seq.sv  174   The default item of the sequencer's state case. Reset
                       sets CLEAR and every assignment names one of the five
                       states, so the codes 5 to 7 of the 3-bit state never occur.
rtl/bank_seq.sv  175   The assignment in that item.
===============  ====  =========================================================
"""


def write_all(directory):
    cases = build_cases()
    for case in cases:
        case.write(directory)
    lines = [f"* ``{case.name}``: {case.summary}\n" for case in cases]
    (directory / "README.rst").write_text(README + "".join(lines) + README_NOTES)
    return cases


def main():
    cases = write_all(CASES)
    print("case            bsr.hex grant.hex lists.hex lists sweeps passes cycles")
    for case in cases:
        folder = CASES / case.name
        counts = [len((folder / name).read_text().split()) for name in ("bsr.hex", "grant.hex", "lists.hex")]
        print(f"{case.name:15} {counts[0]:7} {counts[1]:9} {counts[2]:9} {case.lists():5} "
              f"{case.sweep_packets:6} {case.model.pass_count:6} {case.estimate_cycles():6}")
    for label, part in (("the twelve bench runs", cases[:len(BUILDERS)]),
                        ("the extra bench runs", cases[len(BUILDERS):])):
        print(f"estimated cycles, {label}: {sum(case.estimate_cycles() for case in part)}")


if __name__ == "__main__":
    sys.exit(main())

# Bit-exact reference model of uls_rank

USERS = 1024
LCGS = 8
LIST_LENGTH = 16
MAX_GRANT_ENTRIES = 16

QUEUE_MAX = 0xFFFF
AVG_MAX = (1 << 18) - 1
SERVED_MAX = (1 << 18) - 1
METRIC_MAX = 4095

BIAS_RESET = 2048
SHIFT_RESET = 5
DITHER_RESET = 0xACE1

# Packet types on s_bsr
SHORT_BSR = 1
SHORT_TRUNCATED_BSR = 2
LONG_BSR = 3
LONG_TRUNCATED_BSR = 4
LCG_WEIGHTS = 5
AVERAGING_SHIFT = 6
USER_CONFIG = 7
SWEEP_REQUEST = 8

PACKET_BEATS = {
    SHORT_BSR: 1,
    SHORT_TRUNCATED_BSR: 1,
    LONG_BSR: 2,
    LONG_TRUNCATED_BSR: 2,
    LCG_WEIGHTS: 2,
    AVERAGING_SHIFT: 1,
    USER_CONFIG: 1,
    SWEEP_REQUEST: 1,
}

# Buffer size tables in 256-byte units
SHORT_UNITS = [
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 3, 3, 5,
    6, 8, 11, 16, 22, 30, 42, 58, 81, 112, 156, 217, 302, 421, 586, 65535,
]

LONG_UNITS = [
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3,
    3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 6, 6,
    6, 7, 7, 8, 8, 9, 9, 10, 10, 11, 12, 12, 13, 14, 15, 16,
    17, 18, 19, 20, 22, 23, 24, 26, 28, 29, 31, 33, 35, 38, 40, 43,
    45, 48, 51, 55, 58, 62, 66, 70, 75, 79, 84, 90, 96, 102, 108, 115,
    123, 131, 139, 148, 158, 168, 179, 191, 203, 216, 230, 245, 261, 278, 296, 315,
    335, 357, 380, 405, 431, 459, 489, 521, 554, 590, 629, 669, 713, 759, 808, 861,
    917, 976, 1039, 1107, 1179, 1255, 1336, 1423, 1516, 1614, 1719, 1830, 1949, 2075, 2210, 2353,
    2506, 2669, 2842, 3026, 3223, 3432, 3655, 3892, 4145, 4414, 4700, 5005, 5330, 5676, 6044, 6437,
    6854, 7299, 7773, 8278, 8815, 9387, 9996, 10645, 11336, 12072, 12855, 13690, 14578, 15525, 16532, 17606,
    18748, 19965, 21261, 22641, 24111, 25676, 27343, 29117, 31007, 33020, 35163, 37446, 39877, 42465, 45221, 48157,
    51283, 54611, 58156, 61931, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535,
    65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535,
]

# Payload bytes per PRB by se_index
SPECTRAL_EFFICIENCY = [0, 6, 9, 15, 25, 36, 49, 62, 80, 101, 114, 139, 163, 189, 214, 233]

# floor(16 log2(1 + m/16))
LOG2_FRACTION = [0, 1, 2, 3, 5, 6, 7, 8, 9, 10, 11, 12, 12, 13, 14, 15]


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def log2_fixed(x):
    if x == 0:
        return 0
    e = x.bit_length() - 1
    if e < 4:
        m = (x << (4 - e)) & 15
    else:
        m = (x >> (e - 4)) & 15
    return 16 * e + LOG2_FRACTION[m]


def metric(rate, avg, weight, bias):
    d = log2_fixed(rate) - log2_fixed(avg) + weight + bias
    return min(max(d, 1), METRIC_MAX)


def dither_step(x):
    feedback = ((x >> 15) ^ (x >> 13) ^ (x >> 12) ^ (x >> 10)) & 1
    return ((x << 1) | feedback) & 0xFFFF


def average(avg, served, shift, dither):
    d = dither & ((1 << shift) - 1)
    return min(((avg << shift) - avg + served + d) >> shift, AVG_MAX)


def drain(queues, units):
    drained = []
    for q in queues:
        taken = min(q, units)
        drained.append(q - taken)
        units -= taken
    return drained


class UlsRank:
    """Block state: SRAM contents, configuration registers, dither and stream framing."""

    def __init__(self):
        self.topk_beats = []
        self.sweep_count = 0
        self.pass_count = 0
        self._clear()

    def _clear(self):
        self.queues = [[0] * LCGS for _ in range(USERS)]
        self.avg = [0] * USERS
        self.se_index = [0] * USERS
        self.group = [0] * USERS
        self.attached = [False] * USERS

        self.weights = [0] * LCGS
        self.bias = BIAS_RESET
        self.avg_shift = SHIFT_RESET
        self.dither = DITHER_RESET

        self.bsr_packet = None
        self.grant_message = None
        self.grant_shift = 0

    def reset(self):
        """Reset: clear everything; None in topk_beats marks where it happened."""
        self._clear()
        self.topk_beats.append(None)

    # s_bsr framing
    def bsr_beat(self, data, header, last):
        # We close the packet on any framing error. The beats that follow are then dropped as
        # beats without an open packet, which covers dropping through the next last mark.
        if header:
            self.bsr_packet = [data]
        elif self.bsr_packet is None:
            return
        else:
            self.bsr_packet.append(data)

        packet = self.bsr_packet
        beats = PACKET_BEATS.get(packet[0] >> 60)
        if beats is None:
            self.bsr_packet = None
        elif len(packet) < beats:
            if last:
                self.bsr_packet = None
        else:
            self.bsr_packet = None
            if last:
                self._apply_packet(packet)

    # s_grant framing
    def grant_beat(self, data, first, last):
        if first:
            self.grant_message = [data]
            self.grant_shift = self.avg_shift  # the pass uses the shift in force at its header
        elif self.grant_message is None:
            return
        else:
            self.grant_message.append(data)

        message = self.grant_message
        if len(message) > 1 + MAX_GRANT_ENTRIES:
            self.grant_message = None
        elif last:
            self.grant_message = None
            self._update_pass(message, self.grant_shift)

    def send_bsr(self, beats):
        for beat in beats:
            self.bsr_beat(*beat)

    def send_grant(self, beats):
        for beat in beats:
            self.grant_beat(*beat)

    # Packet decode
    def _apply_packet(self, packet):
        header = packet[0]
        kind = header >> 60
        user = field(header, 0, 10)

        if kind in (SHORT_BSR, SHORT_TRUNCATED_BSR):
            lcg = field(header, 16, 3)
            self.queues[user][lcg] = SHORT_UNITS[field(header, 24, 5)]

        elif kind in (LONG_BSR, LONG_TRUNCATED_BSR):
            bitmap = field(header, 16, 8)
            n = 0
            for lcg in range(LCGS):
                if bitmap >> lcg & 1:
                    self.queues[user][lcg] = LONG_UNITS[field(packet[1], 8 * n, 8)]
                    n += 1
                elif kind == LONG_BSR:
                    self.queues[user][lcg] = 0

        elif kind == LCG_WEIGHTS:
            self.bias = field(header, 0, 12)
            self.weights = [field(packet[1], 8 * k, 8) for k in range(LCGS)]

        elif kind == AVERAGING_SHIFT:
            self.avg_shift = field(header, 0, 4)

        elif kind == USER_CONFIG:
            self.se_index[user] = field(header, 16, 4)
            self.group[user] = field(header, 24, 8)
            self.attached[user] = bool(field(header, 32, 1))
            if field(header, 33, 1):
                self.avg[user] = 0

        elif kind == SWEEP_REQUEST:
            self.topk_beats.extend(self.sweep(field(header, 0, 8), field(header, 16, 9), field(header, 32, 8)))

    # Update pass
    def _update_pass(self, message, shift):
        group = field(message[0], 0, 8)
        served = {}
        for entry in message[1:]:
            user = field(entry, 0, 10)
            if self.attached[user] and self.group[user] == group:
                single = min(field(entry, 32, 32), SERVED_MAX)
                served[user] = min(served.get(user, 0) + single, SERVED_MAX)

        self.dither = dither_step(self.dither)
        self.pass_count += 1
        for user in range(USERS):
            if not (self.attached[user] and self.group[user] == group):
                continue
            s = served.get(user, 0)
            self.avg[user] = average(self.avg[user], s, shift, self.dither)
            if user in served:
                self.queues[user] = drain(self.queues[user], (s + 255) // 256)

    # Sweep
    def user_rate(self, user, prb):
        return min(SPECTRAL_EFFICIENCY[self.se_index[user]] * prb, 256 * sum(self.queues[user]))

    def user_metric(self, user, prb):
        queues = self.queues[user]
        lcg = next(k for k in range(LCGS) if queues[k])
        return metric(self.user_rate(user, prb), self.avg[user], self.weights[lcg], self.bias)

    def eligible(self, user, group, prb):
        # A zero rate (se_index 0 or prb 0) leaves the user out, because it cannot carry data
        return self.attached[user] and self.group[user] == group and self.user_rate(user, prb) > 0

    def sweep(self, group, prb, tag):
        keys = []
        for user in range(USERS):
            if self.eligible(user, group, prb):
                keys.append((self.user_metric(user, prb), -user))
        keys.sort(reverse=True)
        ranked = [(-negative_user, m) for m, negative_user in keys[:LIST_LENGTH]]
        self.sweep_count += 1
        return list_beats(group, tag, ranked)


# m_topk beats
def list_beats(group, tag, ranked):
    entries = [user | m << 10 for user, m in ranked]
    entries += [0] * (LIST_LENGTH - len(entries))
    beats = [(group | tag << 8 | len(ranked) << 16, 1, 0)]
    for j in range(LIST_LENGTH // 2):
        beats.append((entries[2 * j] | entries[2 * j + 1] << 32, 0, int(j == LIST_LENGTH // 2 - 1)))
    return beats


def unpack_list(beats):
    """Return group, tag and the (user, metric) entries of one nine-beat list."""
    header = beats[0][0]
    count = field(header, 16, 5)
    entries = []
    for data, _, _ in beats[1:]:
        entries += [field(data, 0, 32), field(data, 32, 32)]
    ranked = [(field(e, 0, 10), field(e, 10, 12)) for e in entries[:count]]
    return field(header, 0, 8), field(header, 8, 8), ranked


# Packet builders, as lists of (data, header mark, last mark)
def short_bsr(user, lcg, index, truncated=False):
    kind = SHORT_TRUNCATED_BSR if truncated else SHORT_BSR
    return [(kind << 60 | index << 24 | lcg << 16 | user, 1, 1)]


def long_bsr(user, indices, truncated=False):
    """indices maps LCG to its 8-bit buffer size index."""
    kind = LONG_TRUNCATED_BSR if truncated else LONG_BSR
    bitmap = 0
    packed = 0
    for n, lcg in enumerate(sorted(indices)):
        bitmap |= 1 << lcg
        packed |= indices[lcg] << (8 * n)
    return [(kind << 60 | bitmap << 16 | user, 1, 0), (packed, 0, 1)]


def lcg_weights(weights, bias):
    packed = sum(w << (8 * k) for k, w in enumerate(weights))
    return [(LCG_WEIGHTS << 60 | bias, 1, 0), (packed, 0, 1)]


def averaging_shift(shift):
    return [(AVERAGING_SHIFT << 60 | shift, 1, 1)]


def user_config(user, se_index, group, attached=True, avg_reset=False):
    data = USER_CONFIG << 60 | int(avg_reset) << 33 | int(attached) << 32 | group << 24 | se_index << 16 | user
    return [(data, 1, 1)]


def sweep_request(group, prb, tag):
    return [(SWEEP_REQUEST << 60 | tag << 32 | prb << 16 | group, 1, 1)]


def grant_message(group, entries):
    """entries is a list of (user, served bytes)."""
    beats = [(group, 1, int(not entries))]
    for n, (user, served) in enumerate(entries):
        beats.append((served << 32 | user, 0, int(n == len(entries) - 1)))
    return beats

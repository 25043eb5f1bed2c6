# Tests of the uls_rank reference model and of the generated case files
import math
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from uls_model import (
    LCGS, LOG2_FRACTION, LONG_UNITS, QUEUE_MAX, SHORT_UNITS, SPECTRAL_EFFICIENCY, UlsRank, average,
    averaging_shift, dither_step, drain, grant_message, lcg_weights, list_beats, log2_fixed,
    long_bsr, metric, short_bsr, sweep_request, unpack_list, user_config,
)

# Buffer size levels in bytes, the upper end of each index's range, from 3GPP TS 38.321
# "NR; Medium Access Control (MAC) protocol specification", clause 6.1.3.1: Table 6.1.3.1-1
# for the 5-bit field and Table 6.1.3.1-2 for the 8-bit field. None marks the open top level
# and the reserved index 255.
SHORT_LEVELS = [
    0, 10, 14, 20, 28, 38, 53, 74, 102, 142, 198, 276, 384, 535, 745, 1038,
    1446, 2014, 2806, 3909, 5446, 7587, 10570, 14726, 20516, 28581, 39818, 55474, 77284, 107669, 150000, None,
]

LONG_LEVELS = [
    0, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 22, 23, 25, 26,
    28, 30, 32, 34, 36, 38, 40, 43, 46, 49, 52, 55, 59, 62, 66, 71,
    75, 80, 85, 91, 97, 103, 110, 117, 124, 132, 141, 150, 160, 170, 181, 193,
    205, 218, 233, 248, 264, 281, 299, 318, 339, 361, 384, 409, 436, 464, 494, 526,
    560, 597, 635, 677, 720, 767, 817, 870, 926, 987, 1051, 1119, 1191, 1269, 1351, 1439,
    1532, 1631, 1737, 1850, 1970, 2098, 2234, 2379, 2533, 2698, 2873, 3059, 3258, 3469, 3694, 3934,
    4189, 4461, 4751, 5059, 5387, 5737, 6109, 6506, 6928, 7378, 7857, 8367, 8910, 9488, 10104, 10760,
    11458, 12202, 12994, 13838, 14736, 15692, 16711, 17795, 18951, 20181, 21491, 22885, 24371, 25953, 27638, 29431,
    31342, 33376, 35543, 37850, 40307, 42923, 45709, 48676, 51836, 55200, 58784, 62599, 66663, 70990, 75598, 80505,
    85730, 91295, 97221, 103532, 110252, 117409, 125030, 133146,
    141789, 150992, 160793, 171231, 182345, 194182, 206786, 220209,
    234503, 249725, 265935, 283197, 301579, 321155, 342002, 364202,
    387842, 413018, 439827, 468377, 498780, 531156, 565634, 602350,
    641449, 683087, 727427, 774645, 824928, 878475, 935498, 996222,
    1060888, 1129752, 1203085, 1281179, 1364342, 1452903, 1547213, 1647644,
    1754595, 1868488, 1989774, 2118933, 2256475, 2402946, 2558924, 2725027,
    2901912, 3090279, 3290873, 3504487, 3731968, 3974215, 4232186, 4506902,
    4799451, 5110989, 5442750, 5796046, 6172275, 6572925, 6999582, 7453933,
    7937777, 8453028, 9001725, 9586039, 10208280, 10870913, 11576557, 12328006,
    13128233, 13980403, 14887889, 15854280, 16883401, 17979324, 19146385, 20389201,
    21712690, 23122088, 24622972, 26221280, 27923336, 29735875, 31666069, 33721553,
    35910462, 38241455, 40723756, 43367187, 46182206, 49179951, 52372284, 55771835,
    59392055, 63247269, 67352729, 71724679, 76380419, 81338368, None, None,
]

# Efficiency of each CQI index times 10000, from 3GPP TS 38.214 "NR; Physical layer
# procedures for data", clause 5.2.2.1, Table 5.2.2.1-2; index 0 is out of range.
CQI_EFFICIENCY = [0, 1523, 2344, 3770, 6016, 8770, 11758, 14766, 19141, 24063, 27305, 33223, 39023, 45234, 51152, 55547]


def units(level):
    return 65535 if level is None else min(-(-level // 256), 65535)


def test_unit_tables_follow_the_standard():
    assert len(LONG_LEVELS) == 256
    known = [level for level in LONG_LEVELS if level is not None]
    assert known == sorted(set(known))
    assert [units(level) for level in SHORT_LEVELS] == SHORT_UNITS
    assert [units(level) for level in LONG_LEVELS] == LONG_UNITS


def test_spectral_efficiency_follows_the_standard():
    assert [42 * efficiency // 10000 for efficiency in CQI_EFFICIENCY] == SPECTRAL_EFFICIENCY


# Helpers
def attach(model, user, se_index, group):
    model.send_bsr(user_config(user, se_index, group))


def sweep(model, group, prb, tag=0):
    before = len(model.topk_beats)
    model.send_bsr(sweep_request(group, prb, tag))
    assert len(model.topk_beats) == before + 9
    return unpack_list(model.topk_beats[-9:])[2]


# Fixed-point log2
def test_log2_edges():
    assert log2_fixed(0) == 0
    assert log2_fixed(1) == 0
    assert [log2_fixed(1 << e) for e in range(18)] == [16 * e for e in range(18)]
    assert [log2_fixed(x) for x in range(2, 16)] == [16, 25, 32, 37, 41, 44, 48, 50, 53, 55, 57, 59, 60, 62]
    assert log2_fixed(17) == 65
    assert log2_fixed(31) == 79
    assert log2_fixed(255) == 127
    assert log2_fixed(119063) == 269
    assert log2_fixed(131071) == 271
    assert log2_fixed(262143) == 287


def test_log2_fraction_table():
    assert LOG2_FRACTION == [math.floor(16 * math.log2(1 + m / 16)) for m in range(16)]


# Metric
def test_metric_value():
    assert metric(23300, 1000, 40, 2048) == 231 - 159 + 40 + 2048


def test_metric_saturates_at_1_and_4095():
    assert metric(0, 262143, 0, 0) == 1
    assert metric(1, 2, 0, 16) == 1
    assert metric(1, 2, 0, 17) == 1
    assert metric(1, 2, 0, 18) == 2
    assert metric(119063, 0, 255, 4095) == 4095
    assert metric(2, 0, 1, 4079) == 4095
    assert metric(2, 0, 0, 4079) == 4095
    assert metric(2, 0, 0, 4078) == 4094


def test_metric_from_state():
    model = UlsRank()
    attach(model, 5, 15, 3)
    model.send_bsr(lcg_weights([0, 100, 40, 0, 0, 0, 0, 0], 2048))
    model.send_bsr(short_bsr(5, 2, 25))
    assert sweep(model, 3, 100) == [(5, 231 + 40 + 2048)]
    assert sweep(model, 3, 200) == [(5, 236 + 40 + 2048)]

    # LCG 1 now sets the weight
    model.send_bsr(short_bsr(5, 1, 5))
    assert sweep(model, 3, 200) == [(5, 236 + 100 + 2048)]

    # served 1000 with shift 0: avg 1000, LCG 1 emptied, LCG 2 down to 109
    model.send_bsr(averaging_shift(0))
    model.send_grant(grant_message(3, [(5, 1000)]))
    assert model.queues[5][:3] == [0, 0, 109]
    assert sweep(model, 3, 100) == [(5, 231 - 159 + 40 + 2048)]


# Sweeps
def test_ties_go_to_the_lower_user():
    model = UlsRank()
    for user in (900, 12, 513, 300):
        attach(model, user, 9, 7)
    attach(model, 301, 15, 7)
    for user in (900, 12, 513, 300, 301):
        model.send_bsr(short_bsr(user, 0, 20))
    assert sweep(model, 7, 50) == [(301, 199 + 2048), (12, 195 + 2048), (300, 195 + 2048),
                                   (513, 195 + 2048), (900, 195 + 2048)]


def test_list_beats_layout():
    beats = list_beats(0xA5, 0x3C, [(12, 2243), (300, 2243), (513, 7)])
    assert beats[0] == (0x033CA5, 1, 0)
    assert beats[1] == (0x00230D2C_00230C0C, 0, 0)
    assert beats[2] == (0x1E01, 0, 0)
    assert beats[3:8] == [(0, 0, 0)] * 5
    assert beats[8] == (0, 0, 1)


def test_list_keeps_the_16_highest():
    model = UlsRank()
    for user in range(100, 120):
        attach(model, user, 1 + user % 15, 2)
        model.send_bsr(short_bsr(user, 0, 31))
    ranked = sweep(model, 2, 100)
    every = sorted(((model.user_metric(u, 100), -u) for u in range(100, 120)), reverse=True)
    assert ranked == [(-u, m) for m, u in every[:16]]
    assert len(ranked) == 16


def test_short_and_empty_lists():
    model = UlsRank()
    for user in (40, 41, 42, 43, 44, 45):
        attach(model, user, 10, 6)
        model.send_bsr(short_bsr(user, 3, 15))
    model.send_bsr(user_config(43, 10, 6, attached=False))
    model.send_bsr(short_bsr(44, 3, 0))
    attach(model, 45, 10, 5)
    attach(model, 46, 10, 6)
    assert [user for user, _ in sweep(model, 6, 20, tag=9)] == [40, 41, 42]
    assert model.topk_beats[-9] == (0x06 | 9 << 8 | 3 << 16, 1, 0)

    assert sweep(model, 0x77, 20, tag=0x12) == []
    assert model.topk_beats[-9:] == [(0x77 | 0x12 << 8, 1, 0)] + [(0, 0, 0)] * 7 + [(0, 0, 1)]


# Zero rates
def test_user_with_a_zero_rate_is_not_listed():
    model = UlsRank()
    attach(model, 5, 0, 1)
    attach(model, 9, 15, 1)
    model.send_bsr(averaging_shift(0))
    model.send_grant(grant_message(1, [(9, 30000)]))
    model.send_bsr(short_bsr(5, 0, 1))
    model.send_bsr(short_bsr(9, 0, 24))
    model.send_bsr(short_bsr(9, 1, 18))
    assert (sum(model.queues[5]), sum(model.queues[9]), model.avg[9]) == (1, 92, 30000)
    assert (model.user_rate(5, 100), model.user_rate(9, 100)) == (0, 23300)

    # Release 1.1 listed user 5 first, with 2048 against 2042
    assert (model.user_metric(5, 100), model.user_metric(9, 100)) == (2048, 2042)
    assert sweep(model, 1, 100) == [(9, 2042)]


def test_sweep_without_prbs_lists_nobody():
    model = UlsRank()
    for user in range(30, 50):
        attach(model, user, 1 + user % 15, 4)
        model.send_bsr(short_bsr(user, user % LCGS, 31))
    assert len(sweep(model, 4, 1)) == 16
    assert sweep(model, 4, 0, tag=3) == []
    assert model.topk_beats[-9:] == [(0x04 | 3 << 8, 1, 0)] + [(0, 0, 0)] * 7 + [(0, 0, 1)]


def test_se_index_set_between_sweeps():
    model = UlsRank()
    attach(model, 400, 0, 8)
    attach(model, 401, 3, 8)
    for user in (400, 401):
        model.send_bsr(short_bsr(user, 2, 20))
    assert sweep(model, 8, 50) == [(401, 152 + 2048)]
    attach(model, 400, 6, 8)
    assert sweep(model, 8, 50) == [(400, 179 + 2048), (401, 152 + 2048)]
    attach(model, 401, 0, 8)
    assert sweep(model, 8, 50) == [(400, 179 + 2048)]
    assert model.queues[401][2] == 22


def test_pass_updates_users_with_a_zero_rate():
    model = UlsRank()
    attach(model, 410, 0, 8)
    model.send_bsr(short_bsr(410, 0, 20))
    model.send_bsr(averaging_shift(0))
    model.send_grant(grant_message(8, [(410, 1000)]))
    assert (model.avg[410], model.queues[410][0]) == (1000, 18)
    assert sweep(model, 8, 50) == []


# BSR decoding
def test_short_bsr_sets_one_lcg():
    model = UlsRank()
    model.send_bsr(short_bsr(7, 3, 31))
    model.send_bsr(short_bsr(7, 5, 18, truncated=True))
    assert model.queues[7] == [0, 0, 0, 65535, 0, 11, 0, 0]
    model.send_bsr(short_bsr(7, 3, 0))
    assert model.queues[7] == [0, 0, 0, 0, 0, 11, 0, 0]


def test_long_bsr_packs_indices_by_bitmap():
    model = UlsRank()
    for user in (8, 9):
        for lcg in range(LCGS):
            model.send_bsr(short_bsr(user, lcg, 20))

    # LCGs 1, 2, 5 and 7 take bytes 0 to 3; bytes 4 to 7 are ignored
    second = 0xEEEEEEEE_FFC8780A
    model.send_bsr([(3 << 60 | 0xA6 << 16 | 8, 1, 0), (second, 0, 1)])
    model.send_bsr([(4 << 60 | 0xA6 << 16 | 9, 1, 0), (second, 0, 1)])
    assert model.queues[8] == [0, 1, 75, 0, 0, 11336, 0, 65535]
    assert model.queues[9] == [22, 1, 75, 22, 22, 11336, 22, 65535]
    assert long_bsr(8, {1: 10, 2: 120, 5: 200, 7: 255}) == [(3 << 60 | 0xA6 << 16 | 8, 1, 0), (0xFFC8780A, 0, 1)]


def test_long_bsr_with_empty_bitmap():
    model = UlsRank()
    for user in (8, 9):
        model.send_bsr(short_bsr(user, 0, 20))
    model.send_bsr(long_bsr(8, {}))
    model.send_bsr(long_bsr(9, {}, truncated=True))
    assert model.queues[8] == [0] * 8
    assert model.queues[9] == [22] + [0] * 7


def test_configuration_packets():
    model = UlsRank()
    model.send_bsr([(5 << 60 | 0xABCDE123, 1, 0), (0x0807060504030201, 0, 1)])
    assert model.bias == 0x123
    assert model.weights == [1, 2, 3, 4, 5, 6, 7, 8]
    model.send_bsr([(6 << 60 | 0xFFF7, 1, 1)])
    assert model.avg_shift == 7

    model.send_bsr(short_bsr(33, 0, 20))
    model.send_bsr(averaging_shift(0))
    model.send_bsr(user_config(33, 11, 0xC8))
    model.send_grant(grant_message(0xC8, [(33, 1234)]))
    model.send_bsr(user_config(33, 4, 0x81, attached=False))
    assert (model.se_index[33], model.group[33], model.attached[33], model.avg[33]) == (4, 0x81, False, 1234)
    model.send_bsr(user_config(33, 4, 0x81, avg_reset=True))
    assert (model.attached[33], model.avg[33], model.queues[33][0]) == (True, 0, 22 - 5)


# Update pass
def test_dither_sequence():
    x = 0xACE1
    steps = []
    for _ in range(4):
        x = dither_step(x)
        steps.append(x)
    assert steps == [0x59C3, 0xB387, 0x670F, 0xCE1E]


def test_average_formula():
    assert average(1000, 4000, 5, 0x59C3) == (31000 + 4000 + 3) >> 5 == 1093
    assert average(500, 700, 0, 0xFFFF) == 700
    assert average(262143, 262143, 4, 0xFFFF) == 262143


def test_small_average_moves():
    model = UlsRank()
    attach(model, 70, 9, 4)
    model.send_bsr(short_bsr(70, 0, 20))
    model.send_bsr(averaging_shift(8))
    averages = []
    for _ in range(4):
        model.send_grant(grant_message(4, [(70, 255)]))
        averages.append(model.avg[70])
    assert averages == [1, 2, 3, 4]
    assert model.dither == 0xCE1E
    assert model.queues[70][0] == 22 - 4

    # plain truncation keeps it at 0
    assert average(0, 255, 8, 0) == 0


def test_served_bytes_and_averages_saturate():
    model = UlsRank()
    for user in (10, 11, 12, 13):
        attach(model, user, 15, 9)
        model.send_bsr(long_bsr(user, {lcg: 254 for lcg in range(LCGS)}))
    model.send_bsr(averaging_shift(0))
    model.send_grant(grant_message(9, [(10, 0xFFFFFFFF), (11, 200000), (11, 100000), (12, 262144),
                                       (13, 131071), (13, 1)]))
    assert model.avg[10:14] == [262143, 262143, 262143, 131072]
    assert model.queues[10] == [65535 - 1024] + [65535] * 7
    assert model.queues[13] == [65535 - 512] + [65535] * 7

    model.send_bsr(averaging_shift(4))
    model.send_grant(grant_message(9, [(10, 262143)]))
    assert model.avg[10] == 262143
    model.send_bsr(lcg_weights([0] * LCGS, 0))
    assert sweep(model, 9, 511) == [(10, 1), (11, 1), (12, 1), (13, 1)]


def test_drain_in_lcg_order():
    assert drain([3, 0, 5, 10, 0, 0, 0, 0], 8) == [0, 0, 0, 10, 0, 0, 0, 0]

    model = UlsRank()
    attach(model, 300, 9, 1)
    model.send_bsr(averaging_shift(0))
    model.send_bsr(long_bsr(300, {0: 63, 2: 74, 3: 87}))
    assert model.queues[300] == [3, 0, 5, 10, 0, 0, 0, 0]
    model.send_grant(grant_message(1, [(300, 2000)]))
    assert model.queues[300] == [0, 0, 0, 10, 0, 0, 0, 0]
    model.send_grant(grant_message(1, [(300, 257)]))
    assert model.queues[300] == [0, 0, 0, 8, 0, 0, 0, 0]
    model.send_grant(grant_message(1, [(300, 262143)]))
    assert model.queues[300] == [0] * 8


def test_pass_drops_other_groups_and_detached_users():
    model = UlsRank()
    a, b, c, d = 20, 21, 22, 23
    for user, group in ((a, 1), (b, 2), (c, 1), (d, 1)):
        attach(model, user, 9, group)
        model.send_bsr(short_bsr(user, 0, 20))
    model.send_bsr(averaging_shift(0))
    model.send_grant(grant_message(1, [(c, 5000), (d, 5000)]))
    model.send_bsr(user_config(c, 9, 1, attached=False))

    model.send_grant(grant_message(1, [(a, 3000), (b, 3000), (c, 3000)]))
    assert [model.avg[u] for u in (a, b, c, d)] == [3000, 0, 5000, 0]
    assert [model.queues[u][0] for u in (a, b, c, d)] == [10, 22, 2, 2]


def test_duplicate_entries_add_up():
    model = UlsRank()
    attach(model, 50, 9, 1)
    model.send_bsr(short_bsr(50, 0, 20))
    model.send_bsr(averaging_shift(0))
    model.send_grant(grant_message(1, [(50, 100), (50, 200)]))
    assert model.avg[50] == 300
    assert model.queues[50][0] == 20


def test_pass_uses_the_shift_at_its_header():
    model = UlsRank()
    attach(model, 51, 9, 1)
    model.send_bsr(averaging_shift(0))
    header, entry = grant_message(1, [(51, 1600)])
    model.grant_beat(*header)
    model.send_bsr(averaging_shift(4))
    model.grant_beat(*entry)
    assert model.avg[51] == 1600


# Framing
def test_beats_before_the_first_header_are_dropped():
    model = UlsRank()
    model.bsr_beat(user_config(60, 15, 1)[0][0], 0, 1)
    model.bsr_beat(short_bsr(60, 0, 31)[0][0], 0, 0)
    model.grant_beat(1, 0, 0)
    model.grant_beat(1000 << 32 | 60, 0, 1)
    assert not model.attached[60]
    assert model.queues[60] == [0] * 8
    assert model.dither == 0xACE1


def test_early_last_drops_the_packet():
    model = UlsRank()
    header, second = long_bsr(61, {0: 200})
    model.bsr_beat(header[0], 1, 1)
    model.bsr_beat(*second)
    weights_header, weights_second = lcg_weights([9] * LCGS, 100)
    model.bsr_beat(weights_header[0], 1, 1)
    model.bsr_beat(*weights_second)
    assert model.queues[61] == [0] * 8
    assert (model.weights, model.bias) == ([0] * LCGS, 2048)


def test_missing_last_drops_through_the_next_last():
    model = UlsRank()
    model.bsr_beat(short_bsr(62, 0, 31)[0][0], 1, 0)
    model.bsr_beat(short_bsr(62, 1, 31)[0][0], 0, 0)
    model.bsr_beat(0, 0, 1)
    header, second = long_bsr(63, {2: 200})
    model.bsr_beat(*header)
    model.bsr_beat(second[0], 0, 0)
    model.bsr_beat(second[0], 0, 1)
    assert model.queues[62] == [0] * 8
    assert model.queues[63] == [0] * 8

    model.send_bsr(short_bsr(63, 4, 10))
    assert model.queues[63] == [0, 0, 0, 0, 1, 0, 0, 0]


def test_header_mid_packet_opens_a_new_packet():
    model = UlsRank()
    model.bsr_beat(*long_bsr(64, {0: 200})[0])
    model.send_bsr(short_bsr(64, 2, 29))
    model.bsr_beat(*lcg_weights([9] * LCGS, 100)[0])
    model.send_bsr(averaging_shift(3))
    assert model.queues[64] == [0, 0, 421, 0, 0, 0, 0, 0]
    assert (model.bias, model.avg_shift) == (2048, 3)


def test_unknown_types_are_dropped():
    model = UlsRank()
    config = user_config(65, 15, 1)[0][0] & ~(0xF << 60)
    for kind in (0, 9, 10, 11, 12, 13, 14, 15):
        beats = 1 + kind % 3
        for n in range(beats):
            model.bsr_beat(kind << 60 | config if n == 0 else config, int(n == 0), int(n == beats - 1))
    assert not model.attached[65]
    model.send_bsr(short_bsr(65, 0, 1))
    assert model.queues[65][0] == 1


def test_sweep_without_last_returns_no_list():
    model = UlsRank()
    model.bsr_beat(sweep_request(0, 10, 1)[0][0], 1, 0)
    model.bsr_beat(0, 0, 1)
    assert model.topk_beats == []


def test_grant_with_more_than_16_entries_is_dropped():
    model = UlsRank()
    users = list(range(200, 217))
    for user in users:
        attach(model, user, 9, 3)
        model.send_bsr(short_bsr(user, 0, 20))
    model.send_grant(grant_message(3, [(user, 1000) for user in users]))
    assert model.dither == 0xACE1
    assert [model.queues[u][0] for u in users] == [22] * 17

    model.send_grant(grant_message(3, [(user, 1000) for user in users[:16]]))
    assert model.dither == 0x59C3
    assert [model.queues[u][0] for u in users] == [18] * 16 + [22]


def test_grant_header_mid_message():
    model = UlsRank()
    attach(model, 80, 9, 2)
    attach(model, 81, 9, 2)
    model.send_bsr(averaging_shift(0))
    model.send_grant(grant_message(2, [(80, 700), (81, 700)])[:-1])
    model.send_grant(grant_message(2, [(81, 900)]))
    assert (model.avg[80], model.avg[81]) == (0, 900)
    assert model.dither == 0x59C3


def test_grant_without_entries_runs_a_pass():
    model = UlsRank()
    attach(model, 82, 9, 2)
    model.send_bsr(averaging_shift(0))
    model.send_grant(grant_message(2, [(82, 640)]))
    model.send_bsr(averaging_shift(5))
    model.send_grant(grant_message(2, []))
    assert grant_message(2, []) == [(2, 1, 1)]
    assert model.dither == 0xB387
    assert model.avg[82] == (640 * 32 - 640 + 0x07) >> 5


# Reset
def test_reset_returns_the_reset_state():
    model = UlsRank()
    attach(model, 90, 9, 2)
    model.send_bsr(short_bsr(90, 0, 20))
    model.send_bsr(lcg_weights([5] * LCGS, 7))
    model.send_bsr(averaging_shift(1))
    model.send_grant(grant_message(2, [(90, 5000)]))
    model.send_bsr(sweep_request(2, 10, 1))
    model.reset()
    assert model.topk_beats[-1] is None
    assert (model.weights, model.bias, model.avg_shift, model.dither) == ([0] * LCGS, 2048, 5, 0xACE1)
    assert (model.queues[90], model.avg[90], model.attached[90], model.group[90]) == ([0] * 8, 0, False, 0)


def test_reset_drops_open_packets():
    model = UlsRank()
    header, second = long_bsr(91, {0: 200})
    model.bsr_beat(*header)
    grant = grant_message(2, [(91, 1000), (92, 1000), (93, 1000)])
    for beat in grant[:3]:
        model.grant_beat(*beat)
    model.reset()

    attach(model, 91, 9, 2)
    model.bsr_beat(*second)
    model.bsr_beat(short_bsr(91, 1, 20)[0][0], 0, 1)
    for beat in grant[3:]:
        model.grant_beat(*beat)
    assert model.queues[91] == [0] * 8
    assert model.dither == 0xACE1
    model.send_bsr(short_bsr(91, 1, 20))
    assert model.queues[91][1] == 22


# Generated case files
HEX_DIGITS = set("0123456789abcdef")
STIMULUS_LIMIT = 3000


def read_words(path, digits, problems):
    words = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if len(line) != digits or not set(line) <= HEX_DIGITS:
            problems.append(f"{path.name}:{number}: not {digits} hex digits")
        else:
            words.append(int(line, 16))
    if not words or words[-1] >> 66 != 3:
        problems.append(f"{path.name}: does not end with an END item")
    if len(words) >= STIMULUS_LIMIT:
        problems.append(f"{path.name}: {len(words)} lines")
    return words


def replay(stimulus, first):
    """Drive the model from both stimulus files, running stream `first` as far as it goes each round.

    The model makes each list at once. We send its beats one a round, only in rounds where
    neither stream can move, and hold a sweep request until the previous list has left, as
    the block does.
    """
    model = UlsRank()
    position = [0, 0]
    last_beats = [0, 0]
    resets = 0
    sent_beats = 0
    sent_lists = 0
    list_beat = 0
    lost_beats = 0
    waited_beats = 0
    uncertain = False
    problems = []
    grant_order = []

    def done(stream):
        return position[stream] >= len(stimulus[stream]) or stimulus[stream][position[stream]] >> 66 == 3

    def made():
        return sum(beat is not None for beat in model.topk_beats)

    while not (done(0) and done(1)):
        moved = False
        for stream in (first, 1 - first):
            while not done(stream):
                word = stimulus[stream][position[stream]]
                kind = word >> 66
                data = word & (1 << 64) - 1
                header = word >> 64 & 1
                last = word >> 65 & 1
                pending = made() - sent_beats - lost_beats
                if kind == 1:
                    counter = data >> 16 & 15
                    count = data & 0xFFFF
                    if counter in (2, 4):
                        if uncertain:
                            problems.append("wait on a list counter after a reset that may have lost a list")
                        waited_beats = max(waited_beats, 9 * count if counter == 2 else count)
                    value = [last_beats[0], last_beats[1], sent_lists, count, sent_beats, resets][counter]
                    if value < count:
                        break
                elif kind == 2:
                    uncertain = uncertain or made() > waited_beats
                    lost_beats += pending
                    list_beat = 0
                    model.reset()
                    resets += 1
                elif stream == 0 and header and last and data >> 60 == 8 and pending:
                    break
                else:
                    (model.bsr_beat, model.grant_beat)[stream](data, header, last)
                    if stream == 1 and last:
                        grant_order.append(last_beats[0])
                    last_beats[stream] += last
                position[stream] += 1
                moved = True
        if not moved:
            if made() - sent_beats - lost_beats == 0:
                problems.append(f"deadlock at bsr item {position[0]} and grant item {position[1]}")
                break
            sent_beats += 1
            list_beat += 1
            if list_beat == 9:
                sent_lists += 1
                list_beat = 0

    expected = [1 << 66 if beat is None else beat[2] << 65 | beat[1] << 64 | beat[0] for beat in model.topk_beats]
    return expected + [3 << 66], problems, grant_order


def take_orders(lists, grant_first):
    """The list lines of one order at each order line; grant_first(grant, bsr) picks it."""
    taken = []
    n = 0
    while n < len(lists):
        word = lists[n]
        if word >> 66 == 2:
            n += 1 if grant_first(word >> 16 & 0xFFFF, word & 0xFFFF) else 1 + (word >> 32 & 0xFFFF)
            continue
        taken.append(word)
        if word >> 66 == 3:
            break
        n += 1
    return taken


def check_case(folder):
    problems = []
    stimulus = [read_words(folder / name, 18, problems) for name in ("bsr.hex", "grant.hex")]
    lists = read_words(folder / "lists.hex", 17, problems)
    for words in stimulus:
        if any(word >> 68 for word in words):
            problems.append("stimulus bits 71:68 not zero")

    # Order lines must name last beats that come, and skip to the end of their first lists
    last_beats = [sum(word >> 66 == 0 and word >> 65 & 1 for word in words) for words in stimulus]
    for n, word in enumerate(lists):
        if word >> 66 == 2:
            grant, bsr, skip = word >> 16 & 0xFFFF, word & 0xFFFF, word >> 32 & 0xFFFF
            if not (0 < grant <= last_beats[1] and 0 < bsr <= last_beats[0]):
                problems.append(f"lists.hex:{n + 1}: order of grant {grant} and s_bsr packet {bsr}, which never come")
            if n + skip >= len(lists) or lists[n + skip] >> 66 != 3:
                problems.append(f"lists.hex:{n + 1}: order line does not skip to the end of its first lists")

    # Waits must refer to counts the other side can reach
    resets = [sum(word >> 66 == 2 for word in words) for words in stimulus]
    list_beats = min(sum(word >> 66 == 0 for word in take_orders(lists, lambda grant, bsr: first))
                     for first in (True, False))
    for stream, words in enumerate(stimulus):
        reach = [last_beats[0], last_beats[1], list_beats // 9, 0xFFFF, list_beats, resets[1 - stream]]
        for word in words:
            counter = word >> 16 & 15
            if word >> 66 == 1 and (counter >= len(reach) or word & 0xFFFF > reach[counter]):
                problems.append(f"wait on counter {counter} for {word & 0xFFFF}, which cannot be reached")

    # Both extreme interleavings must give the expected lists of the order that they took
    for first in (0, 1):
        expected, replay_problems, grant_order = replay(stimulus, first)
        problems += replay_problems
        taken = take_orders(lists, lambda grant, bsr: grant <= len(grant_order) and grant_order[grant - 1] < bsr)
        if expected != taken:
            problems.append(f"lists differ when stream {first} runs ahead")
    return problems


def test_generated_cases_are_current(tmp_path):
    gen_cases.write_all(tmp_path)
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(gen_cases.CASES) for path in gen_cases.CASES.rglob("*") if path.is_file())
    assert committed == written
    for path in written:
        assert (gen_cases.CASES / path).read_text() == (tmp_path / path).read_text(), f"{path} is out of date"


def test_generation_repeats(tmp_path):
    gen_cases.write_all(tmp_path / "first")
    gen_cases.write_all(tmp_path / "second")
    for path in sorted((tmp_path / "first").rglob("*.hex")):
        assert path.read_bytes() == (tmp_path / "second" / path.relative_to(tmp_path / "first")).read_bytes()


def test_generated_files_are_well_formed():
    folders = [gen_cases.CASES / build().name for build in gen_cases.BUILDERS]
    assert len(folders) == 12
    folders += [gen_cases.CASES / build().name for build in gen_cases.EXTRA_BUILDERS]
    for folder in folders:
        assert check_case(folder) == [], folder.name


def test_case_check_catches_bad_files(tmp_path):
    source = gen_cases.CASES / "reset_bsr"

    def broken(name, edit):
        folder = tmp_path / name
        shutil.copytree(source, folder)
        path = folder / edit[0]
        lines = path.read_text().splitlines()
        path.write_text("".join(line + "\n" for line in edit[1](lines)))
        return check_case(folder)

    def first_wait(lines, counter):
        return next(n for n, line in enumerate(lines) if int(line, 16) >> 66 == 1 and int(line, 16) >> 16 & 15 == counter)

    def unreachable(lines):
        n = first_wait(lines, 0)
        lines[n] = f"{1 << 66 | 0xFFFF:018x}"
        return lines

    def waits_removed(lines):
        return [line for line in lines if int(line, 16) >> 66 != 1]

    def second_reset(lines):
        lines[first_wait(lines, 5)] = f"{1 << 66 | 5 << 16 | 2:018x}"
        return lines

    assert broken("short_line", ("bsr.hex", lambda lines: [lines[0][1:]] + lines[1:]))
    assert broken("no_end", ("grant.hex", lambda lines: lines[:-1]))
    assert broken("list_line", ("lists.hex", lambda lines: lines[:3] + [lines[3] + "0"] + lines[4:]))
    assert broken("unreachable", ("grant.hex", unreachable))
    assert broken("order", ("grant.hex", waits_removed))
    assert broken("second_reset", ("grant.hex", second_reset))
    assert broken("wrong_list", ("lists.hex", lambda lines: lines[:1] + [f"{int(lines[1], 16) ^ 1:017x}"] + lines[2:]))


def test_case_check_holds_sweeps_behind_lists(tmp_path):
    folder = tmp_path / "pass_pause"
    shutil.copytree(gen_cases.CASES / "pass_pause", folder)
    assert check_case(folder) == []
    lists_text = (folder / "lists.hex").read_text()

    def edit(name, digits, change):
        path = folder / name
        words = change([int(line, 16) for line in path.read_text().split()])
        path.write_text("".join(f"{word:0{digits}x}\n" for word in words))

    def order_line(words):
        return next(n for n, word in enumerate(words) if word >> 66 == 2)

    def swapped(words):
        n = order_line(words)
        skip = words[n] >> 32 & 0xFFFF
        first, second = words[n + 1:n + 1 + skip], words[n + 1 + skip:]
        return words[:n] + [words[n] & ~(0xFFFF << 32) | len(second) << 32] + second + first

    def short_skip(words):
        n = order_line(words)
        return words[:n] + [words[n] - (1 << 32)] + words[n + 1:]

    def grant_first_only(words):
        n = order_line(words)
        return words[:n] + words[n + 1:n + 1 + (words[n] >> 32 & 0xFFFF)]

    def list_wait_later(words):
        n = next(n for n, word in enumerate(words) if word >> 66 == 1 and word >> 16 & 15 == 4)
        return words[:n] + [words[n] + 1] + words[n + 1:]

    # Both replays take the grant first in the first race, so swapped lists fail both
    edit("lists.hex", 17, swapped)
    assert check_case(folder) == ["lists differ when stream 0 runs ahead", "lists differ when stream 1 runs ahead"]
    (folder / "lists.hex").write_text(lists_text)
    edit("lists.hex", 17, short_skip)
    assert "lists.hex:64: order line does not skip to the end of its first lists" in check_case(folder)
    (folder / "lists.hex").write_text(lists_text)

    # The grant's last beat waits for the list's last beat instead, so the sweep goes first when
    # s_bsr runs ahead; the lists of that order are there, and without them the check finds the race
    edit("grant.hex", 18, list_wait_later)
    assert check_case(folder) == []
    edit("lists.hex", 17, grant_first_only)
    assert check_case(folder) == ["lists differ when stream 0 runs ahead"]


def test_dense_case_uses_every_index():
    words = [int(line, 16) for line in (gen_cases.CASES / "dense" / "bsr.hex").read_text().split()]
    beats = [(word & (1 << 64) - 1, word >> 64 & 1, word >> 65 & 1) for word in words if word >> 66 == 0]
    short = set()
    long_even = set()
    long_odd = set()
    for (data, header, last), following in zip(beats, beats[1:] + [(0, 1, 1)]):
        kind = data >> 60
        if header and last and kind in (1, 2):
            short.add(data >> 24 & 31)
        elif header and not last and kind in (3, 4):
            assert not following[1] and following[2]
            lcgs = [lcg for lcg in range(LCGS) if data >> (16 + lcg) & 1]
            for n, lcg in enumerate(lcgs):
                (long_odd if lcg % 2 else long_even).add(following[0] >> (8 * n) & 0xFF)
    assert short == set(range(32))
    assert long_even == set(range(256))
    assert long_odd == set(range(256))


def test_extra_cases_show_every_large_entry():
    """Replayed with any table entry that dense cannot read back one unit off, the model makes other lists."""
    large = gen_cases.large_tests()
    assert large == [("short", 31)] + [("long", index) for index in range(162, 256)]
    cases = []
    for build in gen_cases.EXTRA_BUILDERS:
        folder = gen_cases.CASES / build().name
        problems = []
        stimulus = [read_words(folder / name, 18, problems) for name in ("bsr.hex", "grant.hex")]
        committed = take_orders(read_words(folder / "lists.hex", 17, problems), lambda grant, bsr: True)
        assert problems == []
        assert replay(stimulus, 0)[0] == committed
        cases.append((stimulus, committed))

    unseen = []
    for kind, index in large:
        table = SHORT_UNITS if kind == "short" else LONG_UNITS
        units = table[index]
        table[index] = units + 1 if units < QUEUE_MAX else units - 1
        try:
            if all(replay(stimulus, 0)[0] == committed for stimulus, committed in cases):
                unseen.append(f"{kind} {index}")
        finally:
            table[index] = units
    assert unseen == []

Interface of uls_rank
=====================

``uls_rank`` takes buffer status reports, configuration and sweep requests on one
AXI4-Stream, grant messages on a valid/ready stream, and returns the ranked list of
each sweep on a third stream. A 528-bit transport bus of another block passes
through on its own clock. This page gives everything that is seen at the ports:
signals, packet layouts, the outcome of each request, the order rules where
requests meet on one user or resource, and the reset behaviour.

Ports
-----

All stream ports are synchronous to ``core_clk`` and sampled on its rising edge.
A transfer happens in a cycle where valid and ready are both high.

============================  =====  =====  =========  ==============================================
Port                          Dir    Width  Clock      Use
============================  =====  =====  =========  ==============================================
``core_clk``                  in     1                 core clock, 850 MHz
``core_rst_n``                in     1      async      core reset, active low
``s_bsr_tdata``               in     64     core_clk   BSR, configuration and sweep packets
``s_bsr_tuser``               in     1      core_clk   high on the header beat of a packet
``s_bsr_tlast``               in     1      core_clk   high on the last beat of a packet
``s_bsr_tvalid``              in     1      core_clk
``s_bsr_tready``              out    1      core_clk
``s_grant_data``              in     64     core_clk   grant message beats
``s_grant_first``             in     1      core_clk   high on the header beat of a message
``s_grant_last``              in     1      core_clk   high on the last beat of a message
``s_grant_valid``             in     1      core_clk
``s_grant_ready``             out    1      core_clk
``m_topk_tdata``              out    64     core_clk   ranked list beats
``m_topk_tuser``              out    1      core_clk   high on the header beat of a list
``m_topk_tlast``              out    1      core_clk   high on the last beat of a list
``m_topk_tvalid``             out    1      core_clk
``m_topk_tready``             in     1      core_clk
``fab_clk``                   in     1                 fabric clock, 1.0 GHz, asynchronous to core_clk
``tbus_in``                   in     528    fab_clk    transport bus from the west
``tbus_out``                  out    528    fab_clk    transport bus to the east
``scan_en``                   in     1                 0 in functional mode, 1 in scan shift
``scan_in``                   in     12     shift      scan chain inputs
``scan_out``                  out    12     shift      scan chain outputs
============================  =====  =====  =========  ==============================================

Users, groups and memories
--------------------------

The block holds 1,024 users (user ID 0 to 1023). Each user has eight queue
estimates (one per logical channel group, LCG 0 to 7, LCG 0 highest priority),
each a saturating 16-bit count of 256-byte units, and a user record:

===============  ======  ====================================================
Field            Bits    Meaning
===============  ======  ====================================================
``avg``          18      average served rate, bytes per grant
``se_index``     4       spectral-efficiency index, 0 to 15
``group``        8       cell and beam group
``attached``     1       user takes part in sweeps and update passes
===============  ======  ====================================================

User ``u`` is stored in bank ``u[1:0]`` at row ``u[9:2]``. After reset every
queue estimate and every user record is zero, so every user is detached.

Configuration registers
-----------------------

=================  ======  =======  ========================================================
Register           Bits    Reset    Meaning
=================  ======  =======  ========================================================
``weight[0..7]``   8 each  0        metric weight of each LCG, unsigned, in 1/16 of log2
``bias``           12      2048     metric offset, unsigned
``avg_shift``      4       5        averaging shift ``k`` of the update pass
=================  ======  =======  ========================================================

The s_bsr stream
----------------

Every packet is a whole number of 64-bit beats. The header beat has
``s_bsr_tuser`` high and carries the packet type in ``tdata[63:60]``. The last
beat has ``s_bsr_tlast`` high. Reserved bits are ignored.

====  ===========================  =====  =============================================
Type  Packet                       Beats  Header fields
====  ===========================  =====  =============================================
1     short BSR                    1      user [9:0], lcg [18:16], index [28:24]
2     short truncated BSR          1      as type 1
3     long BSR                     2      user [9:0], bitmap [23:16]
4     long truncated BSR           2      as type 3
5     LCG weights                  2      bias [11:0]
6     averaging shift              1      shift [3:0]
7     user configuration           1      user [9:0], se_index [19:16], group [31:24],
                                          attached [32], avg_reset [33]
8     sweep request                1      group [7:0], prb [24:16], tag [39:32]
====  ===========================  =====  =============================================

Second beats:

* Long BSR (types 3 and 4). The beat packs the 8-bit buffer size indices of the
  LCGs whose bitmap bit is set, in increasing LCG order. The index of the n-th set
  bit (n from 0) is ``tdata[8n+7:8n]``. Bytes past the number of set bits are
  ignored.
* LCG weights (type 5). ``weight[k] = tdata[8k+7:8k]`` for k from 0 to 7.

What each packet does:

* Short BSR and short truncated BSR set the queue estimate of ``lcg`` of ``user``
  to ``short_units[index]``. The other seven estimates keep their values.
* Long BSR sets the estimate of every LCG in the bitmap to
  ``long_units[index]`` and every other LCG of the user to 0, because a long BSR
  reports every LCG that has data.
* Long truncated BSR sets the estimates of the LCGs in the bitmap and leaves the
  others as they are.
* LCG weights sets ``weight[0..7]`` and ``bias``.
* Averaging shift sets ``avg_shift``.
* User configuration writes ``se_index``, ``group`` and ``attached`` of the
  user, and sets ``avg`` to 0 when ``avg_reset`` is 1 (otherwise ``avg`` keeps
  its value). The queue estimates are not changed.
* Sweep request ranks the eligible users of ``group`` with the PRB budget
  ``prb`` and returns the list with ``tag`` (see Sweeps).

Buffer size tables
~~~~~~~~~~~~~~~~~~

The decoder maps an index through the buffer size levels of 3GPP TS 38.321,
clause 6.1.3.1 (Table 6.1.3.1-1 for the 5-bit field of the short BSR,
Table 6.1.3.1-2 for the 8-bit field of the long BSR). Each level is taken at the
upper end of its range in bytes, rounded up to 256-byte units and saturated at
65535. The top level of each table, whose range has no upper end, and the
reserved index 255 give 65535. The resulting estimates are:

``short_units[0..31]``::

    0 1 1 1 1 1 1 1 1 1 1 2 2 3 3 5 6 8 11 16 22 30 42 58 81 112 156 217 302 421 586 65535

``long_units[0..255]``, sixteen to a line::

      0:     0     1     1     1     1     1     1     1     1     1     1     1     1     1     1     1
     16:     1     1     1     1     1     1     1     1     1     1     1     1     1     1     1     1
     32:     1     1     1     1     1     1     1     1     1     1     1     1     1     1     1     1
     48:     1     1     1     1     2     2     2     2     2     2     2     2     2     2     2     3
     64:     3     3     3     3     3     3     4     4     4     4     5     5     5     5     6     6
     80:     6     7     7     8     8     9     9    10    10    11    12    12    13    14    15    16
     96:    17    18    19    20    22    23    24    26    28    29    31    33    35    38    40    43
    112:    45    48    51    55    58    62    66    70    75    79    84    90    96   102   108   115
    128:   123   131   139   148   158   168   179   191   203   216   230   245   261   278   296   315
    144:   335   357   380   405   431   459   489   521   554   590   629   669   713   759   808   861
    160:   917   976  1039  1107  1179  1255  1336  1423  1516  1614  1719  1830  1949  2075  2210  2353
    176:  2506  2669  2842  3026  3223  3432  3655  3892  4145  4414  4700  5005  5330  5676  6044  6437
    192:  6854  7299  7773  8278  8815  9387  9996 10645 11336 12072 12855 13690 14578 15525 16532 17606
    208: 18748 19965 21261 22641 24111 25676 27343 29117 31007 33020 35163 37446 39877 42465 45221 48157
    224: 51283 54611 58156 61931 65535 65535 65535 65535 65535 65535 65535 65535 65535 65535 65535 65535
    240: 65535 65535 65535 65535 65535 65535 65535 65535 65535 65535 65535 65535 65535 65535 65535 65535

The s_grant stream
------------------

A grant message returns what was served to the users of one list. The header beat
has ``s_grant_first`` high and carries ``group`` in ``data[7:0]``. Each following
beat is one entry with ``user`` in ``data[9:0]`` and ``served`` (bytes) in
``data[63:32]``. The last beat has ``s_grant_last`` high. A message has 0 to 16
entries, so a header with ``s_grant_last`` high is a message with no entries.
Other bits of the header and entry beats are ignored.

A complete message starts one update pass over ``group`` with the ``avg_shift``
value that is in force when its header beat is accepted (a shift packet taken in
the same cycle is not yet in force). Entries for one user add
up. Every sum and every single ``served`` value is saturated at 262143 (18 bits).
An entry whose user is not attached or not in ``group`` is dropped.

For every attached user of ``group``, with ``s`` its served bytes (0 when it has
no entry) and ``k`` the latched shift, the pass sets::

    avg = min(((avg << k) - avg + s + d) >> k, 262143)

where ``d`` is the low ``k`` bits of the pass's dither value (0 when ``k`` is 0).
The dither value is a 16-bit register that is 0xACE1 after reset and steps once at
the start of every pass, before use, as ``x = ((x << 1) | (x[15] ^ x[13] ^ x[12] ^ x[10])) & 0xFFFF``.
The dither keeps small averages moving, because with plain truncation both terms
``(avg >> k)`` and ``(s >> k)`` vanish below ``2^k`` and an average would stop
tracking the served rate.

For every user with an entry, the pass also drains its queue estimates in LCG
order by ``ceil(s / 256)`` units: LCG 0 loses ``min(q0, r)``, the rest ``r``
goes on to LCG 1, and so on up to LCG 7. Units left after LCG 7 are dropped.

Messages with more than 16 entries, and framing errors (see below), are dropped
whole: no pass runs, and ``s_grant_ready`` is low for at most two cycles after
the message's last beat.

The m_topk stream
-----------------

Each sweep returns one list of nine beats: a header beat with ``m_topk_tuser``
high and eight entry beats, the last with ``m_topk_tlast`` high.

==========  ===============================================================
Beat        Content
==========  ===============================================================
header      group [7:0], tag [15:8], count [20:16]; other bits 0
entry beat  entry ``2j`` in [31:0] and ``2j+1`` in [63:32], j from 0 to 7
==========  ===============================================================

An entry holds ``user`` in [9:0] and ``metric`` in [21:10], with bits [31:22] at 0.
The first ``count`` entries are the users of the list, from the highest key down;
the remaining entries are all zero. ``count`` is 0 when no user is eligible.

Sweeps
------

A sweep ranks every user ``u`` that is eligible: attached, in the sweep's group,
with a non-zero queue sum ``Q`` (the sum of its eight estimates, 19 bits), and
with a non-zero ``rate`` (below). Because ``Q`` is non-zero, the rate is 0
exactly when ``se_index`` is 0 or ``prb`` is 0. A user with ``se_index`` 0 is
therefore never listed, though update passes still move its average and drain
its queues, and a sweep with ``prb`` 0 returns a list with ``count`` 0. This
rule is new in release 1.2. Release 1.1 also ranked users with a zero rate, so
their weight and bias alone could place them ahead of users that can carry data.

Every eligible user gets a 12-bit metric ``M`` from 1 to 4095::

    lcg  = the lowest LCG with a non-zero estimate
    rate = min(SE[se_index] * prb, 256 * Q)                  (17 bits, bytes)
    D    = L(rate) - L(avg) + weight[lcg] + bias              (signed)
    M    = min(max(D, 1), 4095)

The weights and bias are those in force when the sweep request is accepted.
``L`` is a fixed-point log2 with four fraction bits. ``L(0) = 0``. For ``x >= 1``
let ``e`` be the position of the leading one (``2^e <= x < 2^(e+1)``) and ``m`` the
four bits below it (taken as ``x << (4-e)`` when ``e < 4``); then
``L(x) = 16 e + T[m]`` with::

    T[0..15] = 0 1 2 3 5 6 7 8 9 10 11 12 12 13 14 15     (T[m] = floor(16 log2(1 + m/16)))

``SE[0..15]`` is the payload in bytes per PRB for two layers at the efficiencies of
the 4-bit CQI table of 3GPP TS 38.214, clause 5.2.2.1 (Table 5.2.2.1-2), taken as
``floor(42 x efficiency)``::

    SE[0..15] = 0 6 9 15 25 36 49 62 80 101 114 139 163 189 214 233

Each user has the sort key ``{M, ~u}`` (22 bits), so equal metrics go to the lower
user ID and no two keys are equal. The list holds the 16 highest keys with
``M > 0``, in falling order.

Framing and malformed packets
-----------------------------

Both input streams share one set of framing rules. A packet or message takes
effect only when it arrives whole: a header beat, then exactly the number of
beats that its type needs, with only the last marked last.

* A beat without the header mark while no packet is open is dropped.
* A header beat always opens a new packet. If a packet was open, it is dropped.
* A packet whose last mark comes too early, or does not come on the beat where it
  is due, is dropped, together with every beat up to and including the next beat
  marked last (or up to the next header beat, which opens a new packet).
* An s_bsr packet of an unknown type (0 and 9 to 15) is dropped through its last
  beat.

A dropped packet has no effect at all. Software cannot see that a packet was
dropped, except through the lists that follow.

Order of requests
-----------------

Each stream is served in order. Across the two input streams the order is the
order in which each packet's last beat is accepted: a request whose last beat is
accepted in an earlier cycle takes effect first, and in the same cycle the grant
message goes first. A sweep request and the last beat of a grant message are
never taken in the same cycle. Every list is the one that the model gives when the requests
are applied one after the other in that order. In particular:

* A sweep request is accepted only once the previous sweep's list has left the
  block (its last beat transferred), every earlier s_bsr packet has taken effect,
  and no accepted grant message of the same group is still waiting for its update
  pass or running it. Until then ``s_bsr_tready`` stays low. Once they hold, a
  waiting sweep request is taken within three cycles.
* A BSR or user configuration accepted after a grant message sees the result of
  that message's pass. One accepted before it is applied before the pass.
* A grant message accepted after a sweep request of the same group is applied
  after that sweep has read all its users.
* A sweep of another group may be accepted while an update pass runs. The pass
  then pauses until the sweep has read its users. This cannot change either
  result, because the pass changes only users of its own group.
* A weights or shift packet changes nothing in a sweep or pass already accepted.
* Only one grant message is held at a time. ``s_grant_ready`` stays low from the
  last beat of a complete message until its pass ends. A sweep of its group can
  be taken up to one cycle before ``s_grant_ready`` rises, and it sees the pass.

Where two requests cannot meet on the same user (different users, or a grant and
a sweep of different groups), their order is free and does not change any list.

Throughput and latency
----------------------

A sweep reads four users a cycle and takes 256 read cycles. From the cycle after
the sweep request is accepted to the transfer of the list's last beat, with
``m_topk_tready`` high, a sweep takes at most 296 cycles. An update pass takes
about 520 cycles. A short BSR or user configuration takes about 6 cycles, and a
long BSR about 13, when the memories are free.

Reset
-----

``core_rst_n`` is asynchronous and active low. It must stay low for at least 4
rising edges of ``core_clk``, while ``core_clk`` runs.

* ``s_bsr_tready``, ``s_grant_ready`` and ``m_topk_tvalid`` fall at the second
  rising edge of ``core_clk`` after ``core_rst_n`` falls (the third if it falls
  inside the setup window of the first), so a transfer can still complete at that
  edge and none after it on any of the three streams until the reset is over.
* After ``core_rst_n`` rises, the block clears every queue estimate and user record
  (256 cycles) and sets the configuration registers to their reset values. The two
  readies stay low until the clear is done. A list that was being sent is lost,
  and ``m_topk_tvalid`` stays low until the next list.
* After reset both input streams drop beats until a header beat arrives, so the
  remainder of a packet that reset cut short is never taken as a new packet.
* ``core_rst_n`` does not touch the transport bus, and the bus has no reset.

Transport bus
-------------

``tbus_out`` is ``tbus_in`` delayed by two rising edges of ``fab_clk``, bit for
bit, with no logic and no reset. It keeps running while the core is in reset.

Scan
----

With ``scan_en`` at 1 every flip-flop is part of one of twelve scan chains from
``scan_in[i]`` to ``scan_out[i]``, and every clock gate is open. Chains 0 to 9 hold
``core_clk`` flip-flops and chains 10 and 11 hold ``fab_clk`` flip-flops. Because
the scan flip-flops have only an inverted output, each chain inverts at every
stage. In functional mode ``scan_en`` is 0 and ``scan_out`` has no meaning.

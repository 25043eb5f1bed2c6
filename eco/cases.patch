--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -801,8 +801,100 @@ def dense():
     return case
 
 
+# Zero rates
+def release_1_1_list(model, group, prb):
+    """The users that a sweep would list if a zero rate did not leave a user out."""
+    keys = sorted(((model.user_metric(user, prb), -user) for user in range(USERS)
+                   if model.attached[user] and model.group[user] == group and sum(model.queues[user])),
+                  reverse=True)
+    return [-negative_user for _, negative_user in keys[:16]]
+
+
+def zero_rate():
+    case = Case("zero_rate", "Users with se_index 0 hold data in most sweeps and are never listed, also where "
+                             "release 1.1 would fill the list with them; sweeps with prb 0 list nobody; a grant "
+                             "message without its header mark after a complete one is dropped.")
+    rng = random.Random(112)
+    first, group, other = 0x05, 0x2B, 0xB2
+
+    # Reset weights and bias: user 5 (se_index 0, 1 unit) above user 9 in release 1.1
+    case.bsr(averaging_shift(0))
+    case.bsr(user_config(5, 0, first))
+    case.bsr(user_config(9, 15, first))
+    case.grant(grant_message(first, [(9, 30000)]))
+
+    # A message without its header mark right after a complete one is dropped whole
+    case.grant([(data, 0, last) for data, _, last in grant_message(first, [(9, 20000)])])
+    case.bsr(short_bsr(5, 3, 1))
+    case.bsr(short_bsr(9, 0, 24))
+    case.bsr(short_bsr(9, 1, 18))
+    assert release_1_1_list(case.model, first, 100) == [5, 9]
+    assert case.sweep(first, 100, 0) == [(9, 2042)]
+
+    # LCG 0 takes the top weight, and only users with se_index 0 report data in it
+    case.bsr(lcg_weights([255, 60, 45, 30, 20, 10, 5, 0], 1600))
+    users = pick_users(rng, 40, taken=[5, 9])
+    silent, active, others = users[:20], users[20:32], users[32:]
+    rng.shuffle(silent)
+    for user in silent:
+        case.bsr(user_config(user, 0, group))
+    for user, se_index in zip(active, [1, 2, 4, 8, 15, 3, 5, 9, 11, 12, 13, 6]):
+        case.bsr(user_config(user, se_index, group))
+    for n, user in enumerate(others):
+        case.bsr(user_config(user, 0 if n < 6 else 7, other))
+    for user in silent:
+        case.bsr(short_bsr(user, 0, rng.randrange(20, 31)))
+    for user in active:
+        lcgs = rng.sample(range(1, LCGS), rng.randint(1, 3))
+        case.bsr(long_bsr(user, {lcg: rng.randrange(140, 200) for lcg in lcgs}, truncated=rng.random() < 0.5))
+    for user in others[:6]:
+        case.bsr(random_bsr(rng, user))
+
+    # No PRBs: nobody
+    assert len(release_1_1_list(case.model, group, 0)) == 16
+    assert case.sweep(group, 0, 1) == []
+    ranked = case.sweep(group, 273, 2)
+    assert sorted(user for user, _ in ranked) == active
+
+    # Grants move the averages of users with se_index 0 too, and drain their queues
+    granted = silent[:4]
+    entries = [(user, rng.randrange(12000, 40000)) for user in active + granted]
+    rng.shuffle(entries)
+    case.grant(grant_message(group, entries))
+    case.bsr(averaging_shift(2))
+    assert all(case.model.avg[user] for user in granted)
+    assert set(release_1_1_list(case.model, group, 511)) <= set(silent)
+    ranked = case.sweep(group, 511, 3)
+    assert sorted(user for user, _ in ranked) == active
+
+    # se_index set from 0 joins the list, set to 0 leaves it with its data kept
+    joining = [(granted[0], 1), (granted[1], 8), (silent[5], 15)]
+    for user, se_index in joining:
+        case.bsr(user_config(user, se_index, group))
+    leaving = active[:2]
+    for user in leaving:
+        case.bsr(user_config(user, 0, group))
+    case.bsr(user_config(active[2], 4, group, attached=False))
+    listed = sorted(active[3:] + [user for user, _ in joining])
+    for tag, prb in ((4, 1), (5, 256)):
+        ranked = case.sweep(group, prb, tag)
+        assert sorted(user for user, _ in ranked) == listed
+
+    # Another group holding data only at se_index 0
+    assert case.sweep(other, 300, 6) == []
+    case.bsr(user_config(others[0], 2, other))
+    assert [user for user, _ in case.sweep(other, 300, 7)] == [others[0]]
+
+    # A pass with users that left, then the list after it
+    ranked = case.sweep(group, 100, 8)
+    case.grant(grant_for(rng, group, ranked + [(user, 0) for user in leaving]))
+    ranked = case.sweep(group, 100, 9)
+    assert sorted(user for user, _ in ranked) == listed
+    return case
+
+
 BUILDERS = [workload, cfg_in_flight, pass_pause, backpressure, malformed, saturation,
-            reset_bsr, reset_grant, reset_topk, random_mix, dense]
+            reset_bsr, reset_grant, reset_topk, random_mix, dense, zero_rate]
 
 
 def build_cases():
@@ -888,17 +980,26 @@ in ``model/test_model.py`` makes the same kind of edits for the case check.
 Surviving mutants
 -----------------
 
-``signoff run signoff/uls_rank.toml --only mutants`` leaves two survivors, and
-its own proof gives up on both after eight time frames. Neither can change an
-output, so we answer them with the proofs below rather than with tests.
+``signoff run signoff/uls_rank_eco1.toml --only mutants`` leaves two survivors,
+and its own proof gives up on both after eight time frames. Neither can change
+an output, so we answer them with the proofs below rather than with tests.
 
 ======  ========================  ===========================================
 Number  Place                     Change
 ======  ========================  ===========================================
 1       rtl/grant_update.sv, 148  ``entry_count == 5'(j)`` stuck at 1, j = 15
-24      rtl/metric_lane.sv, 255   ``key[0]`` of lane 1 stuck at 0
+24      rtl/metric_lane.sv, 259   ``key[0]`` of lane 1 stuck at 0
 ======  ========================  ===========================================
 
+Mutant 102 (rtl/grant_update.sv, line 93, ``beat_last`` stuck at 0 in
+``!beat_last``) keeps a grant message open after its last beat. Release 1.1's
+``random`` case caught it, and no other case did. The zero-rate rule changes
+that case's lists, and with them the random draws that follow. In the new
+``random`` no list shows the mutant's effect, and it survived. ``zero_rate`` now
+sends its first grant message a second time without the header mark. The block
+must drop it, while the mutant adds it to the first message and runs a second
+pass. The run then fails at m_topk beat 1.
+
 Mutant 1 makes every beat that takes a new entry of the grant table also write
 entry 15. Let n be ``entry_count``. We claim that in every cycle n is the same
 in both designs, entries 0 to n-1 are valid with the same users and sums, and
@@ -925,13 +1026,13 @@ takes the lane keys only when ``key_valid[0]`` is high, which happens in the
 same cycles as ``key_valid[1]``, because the four lanes share the read timing
 and copies of one reset. Nothing else reads the key, so no output changes after
 reset. For the same reason synthesis replaces the two low user bits of each lane
-by constants (``[[retimed]]`` in ``signoff/uls_rank.toml``).
+by constants (``[[retimed]]`` in ``signoff/uls_rank_eco1.toml``).
 
 Coverage holes
 --------------
 
-``signoff run signoff/uls_rank.toml --only coverage`` reaches 850 of 852 lines
-and 479 of 480 branches. The two lines and the branch are one case item:
+``signoff run signoff/uls_rank_eco1.toml --only coverage`` reaches 850 of 852
+lines and 479 of 480 branches. The two lines and the branch are one case item:
 
 ===============  ====  =========================================================
 File             Line  Why it is not reached
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -28,6 +28,7 @@ Cases
 * ``reset_topk``: A 4-cycle reset while a list is being sent; that list is lost.
 * ``random``: A seeded random mix of every packet type on both streams, malformed ones included.
 * ``dense``: Every buffer size index read back through a drained queue, with duplicate grant entries; 320 users in one group, with the top 16 in one batch, in two or spread.
+* ``zero_rate``: Users with se_index 0 hold data in most sweeps and are never listed, also where release 1.1 would fill the list with them; sweeps with prb 0 list nobody; a grant message without its header mark after a complete one is dropped.
 
 Order lines
 -----------
@@ -85,17 +86,26 @@ in ``model/test_model.py`` makes the same kind of edits for the case check.
 Surviving mutants
 -----------------
 
-``signoff run signoff/uls_rank.toml --only mutants`` leaves two survivors, and
-its own proof gives up on both after eight time frames. Neither can change an
-output, so we answer them with the proofs below rather than with tests.
+``signoff run signoff/uls_rank_eco1.toml --only mutants`` leaves two survivors,
+and its own proof gives up on both after eight time frames. Neither can change
+an output, so we answer them with the proofs below rather than with tests.
 
 ======  ========================  ===========================================
 Number  Place                     Change
 ======  ========================  ===========================================
 1       rtl/grant_update.sv, 148  ``entry_count == 5'(j)`` stuck at 1, j = 15
-24      rtl/metric_lane.sv, 255   ``key[0]`` of lane 1 stuck at 0
+24      rtl/metric_lane.sv, 259   ``key[0]`` of lane 1 stuck at 0
 ======  ========================  ===========================================
 
+Mutant 102 (rtl/grant_update.sv, line 93, ``beat_last`` stuck at 0 in
+``!beat_last``) keeps a grant message open after its last beat. Release 1.1's
+``random`` case caught it, and no other case did. The zero-rate rule changes
+that case's lists, and with them the random draws that follow. In the new
+``random`` no list shows the mutant's effect, and it survived. ``zero_rate`` now
+sends its first grant message a second time without the header mark. The block
+must drop it, while the mutant adds it to the first message and runs a second
+pass. The run then fails at m_topk beat 1.
+
 Mutant 1 makes every beat that takes a new entry of the grant table also write
 entry 15. Let n be ``entry_count``. We claim that in every cycle n is the same
 in both designs, entries 0 to n-1 are valid with the same users and sums, and
@@ -122,13 +132,13 @@ takes the lane keys only when ``key_valid[0]`` is high, which happens in the
 same cycles as ``key_valid[1]``, because the four lanes share the read timing
 and copies of one reset. Nothing else reads the key, so no output changes after
 reset. For the same reason synthesis replaces the two low user bits of each lane
-by constants (``[[retimed]]`` in ``signoff/uls_rank.toml``).
+by constants (``[[retimed]]`` in ``signoff/uls_rank_eco1.toml``).
 
 Coverage holes
 --------------
 
-``signoff run signoff/uls_rank.toml --only coverage`` reaches 850 of 852 lines
-and 479 of 480 branches. The two lines and the branch are one case item:
+``signoff run signoff/uls_rank_eco1.toml --only coverage`` reaches 850 of 852
+lines and 479 of 480 branches. The two lines and the branch are one case item:
 
 ===============  ====  =========================================================
 File             Line  Why it is not reached

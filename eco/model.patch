--- a/model/test_model.py
+++ b/model/test_model.py
@@ -182,6 +182,58 @@ def test_short_and_empty_lists():
     assert model.topk_beats[-9:] == [(0x77 | 0x12 << 8, 1, 0)] + [(0, 0, 0)] * 7 + [(0, 0, 1)]
 
 
+# Zero rates
+def test_user_with_a_zero_rate_is_not_listed():
+    model = UlsRank()
+    attach(model, 5, 0, 1)
+    attach(model, 9, 15, 1)
+    model.send_bsr(averaging_shift(0))
+    model.send_grant(grant_message(1, [(9, 30000)]))
+    model.send_bsr(short_bsr(5, 0, 1))
+    model.send_bsr(short_bsr(9, 0, 24))
+    model.send_bsr(short_bsr(9, 1, 18))
+    assert (sum(model.queues[5]), sum(model.queues[9]), model.avg[9]) == (1, 92, 30000)
+    assert (model.user_rate(5, 100), model.user_rate(9, 100)) == (0, 23300)
+
+    # Release 1.1 listed user 5 first, with 2048 against 2042
+    assert (model.user_metric(5, 100), model.user_metric(9, 100)) == (2048, 2042)
+    assert sweep(model, 1, 100) == [(9, 2042)]
+
+
+def test_sweep_without_prbs_lists_nobody():
+    model = UlsRank()
+    for user in range(30, 50):
+        attach(model, user, 1 + user % 15, 4)
+        model.send_bsr(short_bsr(user, user % LCGS, 31))
+    assert len(sweep(model, 4, 1)) == 16
+    assert sweep(model, 4, 0, tag=3) == []
+    assert model.topk_beats[-9:] == [(0x04 | 3 << 8, 1, 0)] + [(0, 0, 0)] * 7 + [(0, 0, 1)]
+
+
+def test_se_index_set_between_sweeps():
+    model = UlsRank()
+    attach(model, 400, 0, 8)
+    attach(model, 401, 3, 8)
+    for user in (400, 401):
+        model.send_bsr(short_bsr(user, 2, 20))
+    assert sweep(model, 8, 50) == [(401, 152 + 2048)]
+    attach(model, 400, 6, 8)
+    assert sweep(model, 8, 50) == [(400, 179 + 2048), (401, 152 + 2048)]
+    attach(model, 401, 0, 8)
+    assert sweep(model, 8, 50) == [(400, 179 + 2048)]
+    assert model.queues[401][2] == 22
+
+
+def test_pass_updates_users_with_a_zero_rate():
+    model = UlsRank()
+    attach(model, 410, 0, 8)
+    model.send_bsr(short_bsr(410, 0, 20))
+    model.send_bsr(averaging_shift(0))
+    model.send_grant(grant_message(8, [(410, 1000)]))
+    assert (model.avg[410], model.queues[410][0]) == (1000, 18)
+    assert sweep(model, 8, 50) == []
+
+
 # BSR decoding
 def test_short_bsr_sets_one_lcg():
     model = UlsRank()
@@ -648,7 +700,7 @@ def test_generation_repeats(tmp_path):
 
 def test_generated_files_are_well_formed():
     folders = [gen_cases.CASES / build().name for build in gen_cases.BUILDERS]
-    assert len(folders) == 11
+    assert len(folders) == 12
     for folder in folders:
         assert check_case(folder) == [], folder.name
 
--- a/model/uls_model.py
+++ b/model/uls_model.py
@@ -242,16 +242,22 @@ class UlsRank:
                 self.queues[user] = drain(self.queues[user], (s + 255) // 256)
 
     # Sweep
+    def user_rate(self, user, prb):
+        return min(SPECTRAL_EFFICIENCY[self.se_index[user]] * prb, 256 * sum(self.queues[user]))
+
     def user_metric(self, user, prb):
         queues = self.queues[user]
         lcg = next(k for k in range(LCGS) if queues[k])
-        rate = min(SPECTRAL_EFFICIENCY[self.se_index[user]] * prb, 256 * sum(queues))
-        return metric(rate, self.avg[user], self.weights[lcg], self.bias)
+        return metric(self.user_rate(user, prb), self.avg[user], self.weights[lcg], self.bias)
+
+    def eligible(self, user, group, prb):
+        # A zero rate (se_index 0 or prb 0) leaves the user out, because it cannot carry data
+        return self.attached[user] and self.group[user] == group and self.user_rate(user, prb) > 0
 
     def sweep(self, group, prb, tag):
         keys = []
         for user in range(USERS):
-            if self.attached[user] and self.group[user] == group and sum(self.queues[user]):
+            if self.eligible(user, group, prb):
                 keys.append((self.user_metric(user, prb), -user))
         keys.sort(reverse=True)
         ranked = [(-negative_user, m) for m, negative_user in keys[:LIST_LENGTH]]

The reference model ranks links with equal predictions in the descriptor's tie order
of release 1.1, starting at link (flow + seq) mod 4, instead of by lowest index.

--- a/model/jacinth_model.py
+++ b/model/jacinth_model.py
@@ -48,3 +48,3 @@
 
-def predict(policy, length, costs, backlog, up, delays):
+def predict(policy, length, costs, backlog, up, delays, tie_start):
     """Outcome as (kind, {link: airtime}) for one policy and one cost vector."""
@@ -55,6 +55,10 @@
         return (DROP, {})
-    best = min(eligible, key=lambda link: (predicted[link], link))
+
+    def rank(link):
+        return (predicted[link], (link - tie_start) % 4)
+
+    best = min(eligible, key=rank)
     if not policy >> 4 & 1 or len(eligible) < 2:
         return (SINGLE, {best: air[best]})
-    second = min((link for link in eligible if link != best), key=lambda link: (predicted[link], link))
+    second = min((link for link in eligible if link != best), key=rank)
     return (DUP, {best: air[best], second: air[second]})
@@ -252,2 +256,3 @@
         usable = sum(1 for update in pending if update[0] <= edge - 2)
+        tie_start = (bits(data, 7, 0) + bits(data, 19, 8)) % 4
         policies = [self.policy[flow]]
@@ -264,3 +269,3 @@
                     costs[link] = cost_update(costs[link], sample)
-                allowed.append(predict(policy, length, costs, self.backlog, self.up, delays))
+                allowed.append(predict(policy, length, costs, self.backlog, self.up, delays, tie_start))
         seen = self.outcome_of(desc)

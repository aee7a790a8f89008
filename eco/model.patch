diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -15,9 +15,9 @@
   Mapping in Intelligent Vehicles", Section III) and the weight index.
 - Pooling: the first 16 occupied neighbours (the per-voxel cap of Section IV), max or weighted sum with 16-bit
   saturation after every row, the output shift and 8-bit saturation.
-- Hash banks: home bucket, insert into the first empty slot of the four-bucket chain, displaced counts, back
-  references, eviction back to empty, and the probe that reads past the home bucket only when its own count is
-  not zero.
+- Hash banks: home bucket with the hash salt, insert into the first empty slot of the four-bucket chain,
+  displaced counts, back references, eviction back to empty, and the probe that reads past the home bucket only
+  when its own count is not zero.
 - Window: voxel ``v`` in slot ``v mod 1024``, eviction of the oldest voxel below ``L``, dropped voxels freed when
   they are oldest, the start rule, the overflow of the oldest proposal, chain-full inserts that wait or are
   dropped, bad keys and failed AXI beats.
@@ -102,8 +102,11 @@
      - DR-2
    * - ``drop``
      - A key whose chain is full while an older proposal is held by ``pool_ready`` (it waits and is kept), and a
-       cluster of ten keys of one home in one range (two are dropped)
-     - DR-5
+       cluster of ten keys of one home in one range (two are dropped). Then, on a table of its own, sixteen keys
+       of four homes in a run: two are dropped under salt 0 and none under a salt that parts the run. Salt
+       updates follow while traffic runs, right after a core reset and a ring reset, and across a ring reset
+       while the update waits for traffic, each with a salt that drops another number of keys than the last
+     - DR-5, DR-6, DR-9
    * - ``reprogram``
      - New table bases and length by an update while reads are outstanding (memory latency 200), then a new
        frame in the same buffer with a restart
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -81,7 +81,7 @@
     return count
 
 
-def dropped_keys(keys, grid, proposals):
+def dropped_keys(keys, grid, proposals, salt=0):
     """Keys that the model drops for these proposals on a table of these keys."""
     memory = MemoryBuilder()
     placement = memory.place(keys, [FILLER_ROW] * len(keys))
@@ -89,7 +89,7 @@
     for address, value in ((model.GRID_X, grid.x), (model.GRID_Y, grid.y), (model.GRID_Z, grid.z),
                            (model.KEY_BASE, placement.key_base),
                            (model.FEATURE_BASE, placement.feature_base),
-                           (model.LENGTH, placement.length)):
+                           (model.LENGTH, placement.length), (model.SALT, salt)):
         session.write(address, value)
     session.update()
     for item in proposals:
@@ -181,7 +181,8 @@
         self.lines.append(f"write {address:02x} {data:x}")
         self.session.write(address, data)
 
-    def configure(self, placement, grid=None, weights=(0,) * 16, shift=0):
+    def configure(self, placement, grid=None, weights=(0,) * 16, shift=0, salt=0):
+        self.write(model.SALT, salt)
         if grid is not None:
             self.write(model.GRID_X, grid.x)
             self.write(model.GRID_Y, grid.y)
@@ -202,6 +203,13 @@
         self.lines.append("restart")
         self.session.update(restart=True)
 
+    def request(self):
+        self.lines.append("request")
+        self.session.update()
+
+    def settle(self):
+        self.lines.append("settle")
+
     def send(self, proposals):
         first = len(self.words)
         results = []
@@ -268,7 +276,6 @@
     def finish(self, **wanted):
         self.comment("counters")
         self.expect_counters(**wanted)
-        self.lines.append("end")
 
     def write_files(self, folder):
         folder.mkdir(parents=True, exist_ok=True)
@@ -283,7 +290,7 @@
                       [int.from_bytes(row, "little") for row in self.memory2.rows], 64)
         write_hex(folder / "proposals.hex", self.words, 32)
         write_hex(folder / "expected.hex", expected, 65)
-        (folder / "script.txt").write_text("\n".join(self.lines) + "\n")
+        (folder / "script.txt").write_text("\n".join(self.lines + ["end"]) + "\n")
 
 
 def write_hex(path, values, digits):
@@ -437,15 +444,12 @@
     case.reset_ring()
     for address, value in model.REGISTER_RESET.items():
         case.expect(address, value)
-    case.expect(model.SALT_RESERVED, 0)
     case.drain()
 
     # Same grid and table, so this update keeps the window.
     case.comment("new weights and shift, window kept")
     weights = random_weights(rng, 0, 7)
     case.configure(placement, grid, weights, shift=1)
-    case.write(model.SALT_RESERVED, 0x2A5)
-    case.expect(model.SALT_RESERVED, 0)
     case.update()
     second = case.send(proposals[6:])
     case.drain()
@@ -610,7 +614,8 @@
     rng = random.Random(7007)
     grid = Grid(64, 32, 32)     # home = (y * 32 + z) ^ x
     case = Case("drop", "+seed=6 +pool_stall=50",
-                "Full chains: an insert that waits for an older stalled proposal, and inserts that are dropped.")
+                "Full chains: an insert that waits for an older stalled proposal, and inserts that are dropped. "
+                "Then the hash salt on a clustered table of its own.")
     older = proposal((10.5, 16.5, 16.5), (10.0, 4.0, 4.0), op=1)
     younger = proposal((22.5, 16.5, 16.5), (4.0, 4.0, 4.0), op=0)
     clustered = proposal((40.5, 16.5, 16.5), (10.0, 4.0, 4.0), op=1)
@@ -663,6 +668,7 @@
     require(without != results[1].words, "dropping the waiting key is not seen")
     kept = pooled(clustered, grid, results[2].present | set(cluster), row_of, config.weights, config.shift)
     require(kept != results[2].words, "the cluster drops are not seen")
+    salt_section(case)
     return case
 
 
@@ -973,6 +979,112 @@
     return case
 
 
+# HASH SALT
+# A clustered table with and without salt, salt updates in mid-traffic, after each reset and across
+# a ring reset. It follows another case, whose counters have been read, on a table of its own.
+def salt_section(case):
+    rng = random.Random(13013)
+    grid = Grid(64, 32, 32)     # home = (y * 32 + z) ^ x ^ salt
+    target = proposal((20.5, 16.5, 16.5), (10.0, 4.0, 4.0), op=1)
+    traffic = [proposal((36.5, 8.5, 24.5), (4.0, 4.0, 4.0), op=0),
+               proposal((46.5, 24.5, 8.5), (4.0, 4.0, 4.0), op=1)]
+    lo, hi = model.index_range(target, grid)
+    points = point_neighbours(target, grid)
+    everything = {item.index for point in points for item in point}
+
+    # Four homes in a run that crosses a multiple of four, four neighbour keys each. Their chains
+    # share buckets, so two inserts are dropped. A salt whose bits 2:1 are 01 or 10 parts the run
+    # into two pairs of homes four buckets apart, and none are dropped. Bits 2:1 of 00 keep the
+    # run, and 11 keep it in another order, in which four are dropped. Each salt drops another
+    # number than the salt before it, and the last one another than the 0 that a ring reset
+    # leaves in the register, so a stale salt is seen.
+    drops = {0: 2, 0x2A5: 0, 0x200: 2, 0x15A: 0, 0x0C6: 4}
+    homes = [0x1E2 + offset for offset in range(4)]
+    cluster = []
+    for home in homes:
+        found = [(x << 10) | (home ^ x) for x in range((lo >> 10) + 1, hi >> 10)]
+        cluster += [key for key in found if key in everything][-4:]
+    require(len(cluster) == 16, "salt cluster keys missing")
+
+    # Background keys stay away from the cluster's buckets under every salt of the case, and any
+    # that a full chain would drop are drawn out.
+    salts = tuple(drops)
+    reserved = {bucket for salt in salts for home in homes for bucket in near(home ^ salt, 4)}
+    neighbourhood = everything | {item.index for listed in map(point_neighbours, traffic, [grid] * 2)
+                                  for point in listed for item in point}
+    optional = {key for key in sorted(neighbourhood) if rng.random() < 0.3 and key not in cluster
+                and all(home_bucket(key, salt) not in reserved for salt in salts)}
+    for _ in range(20):
+        lost = set()
+        for salt in salts:
+            lost |= dropped_keys(sorted(set(cluster) | optional), grid, [target] + traffic, salt)
+        if not lost & optional:
+            break
+        optional -= lost
+    keys = sorted(set(cluster) | optional)
+    placement = case.memory.place(keys, random_rows(rng, len(keys)))
+    weights = random_weights(rng, 0, 15)
+
+    # The case's session took its memory image before this table was placed
+    case.session.memory = case.memory.image()
+
+    case.comment("hash salt: clustered keys, salt 0")
+    case.configure(placement, grid, weights, shift=4)
+    case.update()
+    results = case.send([target])
+    case.drain()
+    case.expect(model.DROPS)
+
+    case.comment("salt 0x2a5 taken while traffic runs, then the cluster again")
+    case.send(traffic)
+    case.wait_words(model.POINTS + 1)
+    case.write(model.SALT, 0x2A5)
+    case.update()
+    results += case.send([target])
+    case.drain()
+    case.expect(model.DROPS)
+
+    case.comment("salt written at once after a core reset")
+    case.reset_core()
+    case.write(model.SALT, 0x200)
+    case.update()
+    results += case.send([target])
+    case.drain()
+    case.expect(model.DROPS, 2)
+
+    case.comment("salt written at once after a ring reset, before the other registers")
+    case.reset_ring()
+    case.configure(placement, grid, weights, shift=4, salt=0x15A)
+    case.update()
+    results += case.send([target])
+    case.drain()
+    case.expect(model.DROPS, 2)
+
+    case.comment("ring reset while a salt update waits for traffic")
+    case.send(traffic)
+    case.wait_words(model.POINTS + 1)
+    case.write(model.SALT, 0x0C6)
+    case.request()
+    case.reset_ring()
+    case.expect(model.SALT, 0)
+    case.settle()
+    results += case.send([target])
+    case.drain()
+    case.finish(proposals=5, overflows=0, drops=6, axi_errors=0, bad_keys=0)
+
+    # Every pass of the cluster proposal drops the keys that its salt should, only cluster keys,
+    # and the drops are seen in its words.
+    runs = dict(zip(drops, results))
+    for salt, result in runs.items():
+        lost = dropped_keys(keys, grid, [target] + traffic, salt)
+        require(len(lost) == drops[salt] == result.dropped and lost <= set(cluster),
+                f"salt {salt:#x} drops {len(lost)} keys alone and {result.dropped} in the case")
+    require(len({tuple(result.words) for result in results}) == 3, "the three drop patterns do not differ")
+    at_home = [len({hit[1] for point in result.points for hit in point.hits
+                    if hit[1] in cluster and hit[2] == 1}) for result in (runs[0], runs[0x2A5])]
+    require(at_home[0] < at_home[1], f"cluster keys found in their home bucket: {at_home}")
+
+
 CASE_BUILDERS = (case_workload, case_random, case_reset_core, case_reset_ring, case_displaced,
                  case_overlap, case_drop, case_reprogram, case_faces, case_retire, case_errors, case_idle)
 
diff -ruN a/model/rpe_model.py b/model/rpe_model.py
--- a/model/rpe_model.py
+++ b/model/rpe_model.py
@@ -29,7 +29,7 @@
 LENGTH = 0x06
 SHIFT = 0x07
 WEIGHTS0 = 0x08
-SALT_RESERVED = 0x0C
+SALT = 0x0C
 STATUS = 0x10
 PROPOSALS = 0x11
 OVERFLOWS = 0x12
@@ -42,11 +42,13 @@
     GRID_X: 176, GRID_Y: 200, GRID_Z: 10,
     KEY_BASE: 0, FEATURE_BASE: 0, LENGTH: 0, SHIFT: 0,
     **{WEIGHTS0 + index: 0 for index in range(4)},
+    SALT: 0,
 }
 REGISTER_MASK = {
     GRID_X: 0x7FF, GRID_Y: 0x7FF, GRID_Z: 0x7F,
     KEY_BASE: 0xFFFF_FFFF, FEATURE_BASE: 0xFFFF_FFFF, LENGTH: 0xFF_FFFF, SHIFT: 0xF,
     **{WEIGHTS0 + index: 0xFFFF_FFFF for index in range(4)},
+    SALT: 0x3FF,
 }
 
 
@@ -240,18 +242,19 @@
 
 
 # HASH TABLE
-def home_bucket(key):
-    return (key & 0x3FF) ^ ((key >> 10) & 0x3FF) ^ (((key >> 20) & 0xF) << 6)
+def home_bucket(key, salt=0):
+    return (key & 0x3FF) ^ ((key >> 10) & 0x3FF) ^ (((key >> 20) & 0xF) << 6) ^ salt
 
 
 class HashTable:
-    def __init__(self):
+    def __init__(self, salt=0):
+        self.salt = salt
         self.slots = [[None, None] for _ in range(BUCKETS)]   # (key, window slot)
         self.displaced = [0] * BUCKETS
         self.back = [None] * WINDOW_SLOTS                     # (bucket, slot)
 
     def chain(self, key):
-        home = home_bucket(key)
+        home = home_bucket(key, self.salt)
         return [(home + offset) % BUCKETS for offset in range(CHAIN_BUCKETS)]
 
     def chain_full(self, key):
@@ -264,7 +267,7 @@
                 if self.slots[bucket][position] is None:
                     self.slots[bucket][position] = (key, window_slot)
                     if offset:
-                        self.displaced[home_bucket(key)] += 1
+                        self.displaced[home_bucket(key, self.salt)] += 1
                     self.back[window_slot] = (bucket, position)
                     return offset
         raise AssertionError(f"insert of key {key:#x} into a full chain")
@@ -273,8 +276,8 @@
         bucket, position = self.back[window_slot]
         key, _ = self.slots[bucket][position]
         self.slots[bucket][position] = None
-        if bucket != home_bucket(key):
-            self.displaced[home_bucket(key)] -= 1
+        if bucket != home_bucket(key, self.salt):
+            self.displaced[home_bucket(key, self.salt)] -= 1
         self.back[window_slot] = None
 
     def probe(self, key):
@@ -386,10 +389,10 @@
 class Window:
     """Window slots, hash banks and refill position of one table, from voxel 0 on."""
 
-    def __init__(self, table, counters):
+    def __init__(self, table, counters, salt=0):
         self.table = table
         self.counters = counters
-        self.hash = HashTable()
+        self.hash = HashTable(salt)
         self.next = 0
         self.oldest = 0
         self.dropped = set()
@@ -536,6 +539,7 @@
     length: int
     shift: int
     weights: tuple
+    salt: int
 
     @classmethod
     def from_registers(cls, registers):
@@ -546,7 +550,8 @@
                    feature_base=registers[FEATURE_BASE],
                    length=registers[LENGTH],
                    shift=registers[SHIFT],
-                   weights=weights)
+                   weights=weights,
+                   salt=registers[SALT])
 
     def table_fields(self):
         return self.grid, self.key_base, self.feature_base, self.length
@@ -569,7 +574,7 @@
         self._restart_window()
 
     def _restart_window(self):
-        self.window = Window(Table(self.memory, self.config, self.error_beats), self.counters)
+        self.window = Window(Table(self.memory, self.config, self.error_beats), self.counters, self.config.salt)
         self.last_lo = None
 
     def reset_ring(self):
@@ -598,7 +603,7 @@
 
     def update(self, restart=False):
         new = Config.from_registers(self.registers)
-        changed = new.table_fields() != self.config.table_fields()
+        changed = new.table_fields() != self.config.table_fields() or new.salt != self.config.salt
         self.config = new
         if restart or changed:
             self._restart_window()
@@ -682,7 +687,7 @@
             value = session.read(address)
             if value != data:
                 problems.append(f"line {number}: register {address:#04x} is {value:#x}, script expects {data:#x}")
-        elif command in ("update", "restart"):
+        elif command in ("update", "restart", "request"):
             session.update(restart=command == "restart")
         elif command == "send":
             # A send either follows on the last new proposal or repeats proposals already sent
@@ -706,7 +711,7 @@
             session.error_key(int(arguments[0]))
         elif command == "error_feature":
             session.error_feature(int(arguments[0]))
-        elif command in ("drain", "wait_words", "measure_from", "latency", "end"):
+        elif command in ("drain", "wait_words", "measure_from", "latency", "settle", "end"):
             pass
         else:
             problems.append(f"line {number}: unknown command {command}")

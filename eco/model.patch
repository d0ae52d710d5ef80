Release 2.1: the model gives COMBINE's value and response after a register write, with worked examples and a write case file

--- a/model/vrs_model.py
+++ b/model/vrs_model.py
@@ -8,6 +8,11 @@
 OPS = 8
 SEED = 0x5652
 
+REGISTER_WORDS = (0, 1, 2, 4, 5, 6, 7, 8, 9, 10)
+COMBINE_WORD = 1
+OKAY = 0
+SLVERR = 2
+
 
 # Rates and combine
 
@@ -30,7 +35,8 @@
         return min(draw + region, 2)
     if op == 5:
         return min(max(draw, region), 1)
-    # Ops 6 and 7 are reserved and behave as passthrough.
+    # Ops 6 and 7 are reserved and behave as passthrough. COMBINE refuses
+    # them from release 2.1, so the combiner never holds them there.
     return draw
 
 
@@ -42,6 +48,20 @@
     return (width << 2) | height
 
 
+# Registers
+
+def combine_write(held, address, data, strobe):
+    """COMBINE and the response after a write of one register address."""
+    word = (address >> 2) & 0x3FF
+    if word not in REGISTER_WORDS:
+        return held, SLVERR
+    if word != COMBINE_WORD or not strobe & 1:
+        return held, OKAY
+    if data & 7 >= 6:
+        return held, SLVERR
+    return data & 7, OKAY
+
+
 # Footprints and groups
 
 def footprint(rate, p):
@@ -133,6 +153,40 @@
     return f"{op << 12 | draw << 8 | region << 4 | combine(op, draw, region):04x}"
 
 
+def write_record(address, strobe, data, response, op):
+    return f"0{address:03x}{strobe:x}{data:08x}{response:x}{op:x}"
+
+
+def directed_writes():
+    yield 0x004, 0xF, 0x0000_0003
+    for op in (6, 7):
+        yield 0x004, 0xF, op
+        yield 0x004, 0x1, 0xFFFF_FFF8 | op
+        yield 0x004, 0xF, 0x8000_0000 | op
+        yield 0x004 | op - 5, 0x1, op
+        yield 0x004, 0x0, op
+        yield 0x004, 0xE, op
+    yield 0x004, 0xF, 0xFFFF_FFF8
+    yield 0x004, 0xF, 0x0000_0005
+    yield 0x004, 0xF, 0x0000_0007
+    yield 0x004, 0xF, 0x0000_0002
+    yield 0x004, 0xF, 0x0000_0006
+    yield 0x004, 0x1, 0xFFFF_FFFC
+    yield 0x008, 0xF, 0x0000_0007
+    yield 0x00C, 0xF, 0x0000_0006
+    yield 0xFFC, 0x1, 0xFFFF_FFFF
+
+
+def random_write(rng):
+    if rng.random() < 0.8:
+        address = 0x004 | rng.randint(0, 3)
+    else:
+        address = rng.choice((0x008, 0x00C, 0x02C, 0x030, 0x800))
+    strobe = rng.randint(0, 15) if rng.random() < 0.3 else rng.choice((0x1, 0xF))
+    op = rng.randint(6, 7) if rng.random() < 0.5 else rng.randint(0, 5)
+    return address, strobe, rng.getrandbits(29) << 3 | op
+
+
 def directed_patterns():
     a, b, c, d = 0x1A2B, 0xC3D4, 0x0000, 0xFFFF
     yield [a] * 16
@@ -187,6 +241,18 @@
     path.write_text("\n".join(lines) + "\n")
     print(f"wrote {path} ({len(lines) - 3} words)")
 
+    # Write register writes from reset, directed then random, each with its
+    # response and the operation that COMBINE holds after it
+    lines = header("4'h0, address[11:0], strobe[3:0], data[31:0], 2'b0, response[1:0], 1'b0, op[2:0]")
+    held = 0
+    writes = list(directed_writes()) + [random_write(rng) for _ in range(48)]
+    for address, strobe, data in writes:
+        held, response = combine_write(held, address, data, strobe)
+        lines.append(write_record(address, strobe, data, response, held))
+    path = folder / "combine_writes.memh"
+    path.write_text("\n".join(lines) + "\n")
+    print(f"wrote {path} ({len(lines) - 3} writes)")
+
 
 # Self-test
 
@@ -216,6 +282,16 @@
         ("max 2x2 field 3", combine(5, 0x3, 0xC), 0x5),
         ("reserved op", combine(6, 0x6, 0x9), 0x6),
         ("reserved op 7", combine(7, 0x0, 0xA), 0x0),
+        ("COMBINE takes op 5", combine_write(2, 0x004, 0x5, 0xF), (5, OKAY)),
+        ("COMBINE refuses op 6", combine_write(2, 0x004, 0x6, 0xF), (2, SLVERR)),
+        ("COMBINE refuses op 7 under upper bits", combine_write(3, 0x004, 0xFFFFFFFF, 0x1), (3, SLVERR)),
+        ("COMBINE takes op 1 under upper bits", combine_write(3, 0x004, 0xFFFFFFF9, 0x1), (1, OKAY)),
+        ("COMBINE op 6 at address bits 1:0", combine_write(4, 0x007, 0x6, 0x1), (4, SLVERR)),
+        ("COMBINE op 6 with WSTRB[0] low", combine_write(4, 0x004, 0x6, 0xE), (4, OKAY)),
+        ("COMBINE op 7 with WSTRB zero", combine_write(0, 0x004, 0x7, 0x0), (0, OKAY)),
+        ("op 7 to CONTROL", combine_write(1, 0x000, 0x7, 0xF), (1, OKAY)),
+        ("op 6 to STATUS", combine_write(1, 0x008, 0x6, 0xF), (1, OKAY)),
+        ("op 6 to an unmapped address", combine_write(1, 0x00C, 0x6, 0xF), (1, SLVERR)),
         ("sum clamp", combine(4, 0x9, 0x6), 0xA),
         ("field 3 as 2", clamp_rate(0xF), 0xA),
         ("field 3 in draw", combine(0, 0x7, 0x0), 0x6),

--- a/model/sr_model.py
+++ b/model/sr_model.py
@@ -16,6 +16,9 @@
     "blend_table": tuple(4 * i + 3 for i in range(16)),
 }
 
+# Bucket rules: release 1.0, and 1.1 with ECO 1
+RULES = ("1.0", "1.1")
+
 WIDTH_MIN, WIDTH_MAX = 48, 1920
 HEIGHT_MIN, HEIGHT_MAX = 4, 1080
 
@@ -100,8 +103,8 @@
 
 # HASH
 
-def bucket(window, strength=(256, 4096, 32768), coherence_threshold=64):
-    """Bucket index for windows shaped (5, 5, ...)."""
+def tensor(window):
+    """a, b and T of the structure tensor for windows shaped (5, 5, ...)."""
     window = np.asarray(window, dtype=np.int64)
     sxx = syy = sxy = 0
     for i in (-1, 0, 1):
@@ -111,9 +114,18 @@
             sxx = sxx + gx * gx
             syy = syy + gy * gy
             sxy = sxy + gx * gy
-    a = sxx - syy
-    b = 2 * sxy
-    t = sxx + syy
+    return sxx - syy, 2 * sxy, sxx + syy
+
+
+def bucket(window, strength=(256, 4096, 32768), coherence_threshold=64, rule="1.1"):
+    """Bucket index for windows shaped (5, 5, ...).
+
+    Release 1.0 spreads windows at strength level 0 over the angles and
+    coherences. From 1.1 (ECO 1) every such window takes bucket 0.
+    """
+    if rule not in RULES:
+        raise ValueError(f"bucket rule {rule} is not one of {', '.join(RULES)}")
+    a, b, t = tensor(window)
 
     b_negative = b < 0
     a_negative = a < 0
@@ -131,7 +143,10 @@
     coherent = (256 * (a_reduced * a_reduced + b_reduced * b_reduced)
                 >= coherence_threshold * t_reduced * t_reduced).astype(np.int64)
 
-    return 8 * angle + 2 * level + coherent
+    spread = 8 * angle + 2 * level + coherent
+    if rule == "1.0":
+        return spread
+    return np.where(level == 0, 0, spread)
 
 
 # KERNELS
@@ -186,7 +201,7 @@
 
 # FRAME
 
-def frame(image, kernel_words, registers=None, taps=21, detail=False):
+def frame(image, kernel_words, registers=None, taps=21, detail=False, rule="1.1"):
     """Output frame (2H x 2W) of one input frame.
 
     kernel_words is 256 x 8 32-bit words. With detail set, a dict with the grid,
@@ -195,7 +210,7 @@
     registers = registers or RESET_REGISTERS
     grid = prescale(image, registers)
     stack = windows(grid)
-    buckets = bucket(stack, registers["strength"], registers["coherence"])
+    buckets = bucket(stack, registers["strength"], registers["coherence"], rule)
 
     rows, cols = grid.shape
     ys, xs = np.meshgrid(np.arange(rows), np.arange(cols), indexing="ij")
@@ -273,6 +288,7 @@
     parser.add_argument("height", type=int)
     parser.add_argument("--kernels", help="kernel words, 2048 hex lines (entry e word k at 8e+k)")
     parser.add_argument("--taps", type=int, default=21)
+    parser.add_argument("--rule", choices=RULES, default=RULES[-1], help="bucket rule of this release")
     parser.add_argument("--pixel", nargs=2, type=int, metavar=("Y", "X"),
                         help="print the window, bucket, entry and result of one output pixel")
     args = parser.parse_args(argv)
@@ -282,7 +298,7 @@
         words = np.array(read_hex(args.kernels), dtype=np.int64).reshape(256, 8)
     else:
         words = np.zeros((256, 8), dtype=np.int64)
-    output, detail = frame(image, words, taps=args.taps, detail=True)
+    output, detail = frame(image, words, taps=args.taps, detail=True, rule=args.rule)
 
     if args.pixel:
         y, x = args.pixel

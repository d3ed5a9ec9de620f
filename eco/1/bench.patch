--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -38,6 +38,7 @@
 # FILES
 
 written = []
+rule = model.RULES[-1]   # bucket rule of the expected outputs
 
 
 def write_lines(name, lines):
@@ -58,8 +59,12 @@
 
 
 def write_registers(name, registers, width, height):
+    write_lines(name, register_lines(registers, width, height))
+
+
+def register_lines(registers, width, height):
     values = register_words(registers, width, height)
-    write_lines(name, [f"{address:03x}{values[address]:08x}" for address in REGISTER_ORDER])
+    return [f"{address:03x}{values[address]:08x}" for address in REGISTER_ORDER]
 
 
 def write_stream(name, stream):
@@ -113,13 +118,13 @@
     return np.clip(np.rint(image), 0, 1023).astype(np.int64)
 
 
-def random_kernels(rng, taps, spread):
-    """256 distinct entries of 8 words; centre near unit gain, bits above the taps random."""
+def random_kernels(rng, taps, spread, gain=256):
+    """256 distinct entries of 8 words; centre near the gain, bits above the taps random."""
     words = np.zeros((256, 8), dtype=np.int64)
     centre = [i for i, p in enumerate(model.footprint(taps)) if p == (0, 0)][0]
     for entry in range(256):
         values = rng.integers(-spread, spread + 1, size=taps)
-        values[centre] = 256 - int(values.sum() - values[centre]) + int(rng.integers(-24, 25))
+        values[centre] = gain - int(values.sum() - values[centre]) + int(rng.integers(-24, 25))
         values = np.clip(values, -512, 511)
         packed = 0
         for t, v in enumerate(values):
@@ -154,7 +159,7 @@
 # CHECKS ON THE DATA
 
 def describe(name, image, words, registers, taps):
-    output, detail = model.frame(image, words, registers, taps, detail=True)
+    output, detail = model.frame(image, words, registers, taps, detail=True, rule=rule)
     entries = detail["entries"]
     buckets = detail["buckets"]
     differ = np.mean(buckets[:, 1:] != buckets[:, :-1])
@@ -360,6 +365,11 @@
     registers = custom_registers(rng)
     words = random_kernels(rng, taps, 40)
     third = textured_image(rng, height, width, detail=1.5)
+
+    # The drawn S1 (103,622) leaves almost every window flat, and from 1.1 on
+    # all of them take bucket 0, which would hide a kernel slip. The reset
+    # thresholds keep the buckets apart.
+    registers["strength"] = model.RESET_REGISTERS["strength"]
     stream = malformed_stream(first, second, third)
     frames, status = model.input_port(stream, width, height)
     if len(frames) != 3 or not all(status.values()):
@@ -387,7 +397,7 @@
     registers = custom_registers(rng)
     words_a = random_kernels(rng, taps, 40)
     words_b = random_kernels(rng, taps, 40)
-    _, detail = model.frame(image, words_a, registers, taps, detail=True)
+    _, detail = model.frame(image, words_a, registers, taps, detail=True, rule=rule)
     used, counts = np.unique(detail["entries"], return_counts=True)
     busiest = [int(e) for e in used[np.argsort(-counts, kind="stable")]]
     cut_entry, mixed_entry, reordered_entry = busiest[:3]
@@ -399,7 +409,7 @@
     output, entries = describe("staging", image, words, registers, taps)
     for entry in (cut_entry, mixed_entry):
         changed = model.frame(image, np.where(np.arange(256)[:, None] == entry, words_b, words),
-                              registers, taps)
+                              registers, taps, rule=rule)
         if np.array_equal(changed, output):
             sys.exit(f"error: staging entry {entry} does not show in the output")
     stream = frame_stream(image)
@@ -413,6 +423,170 @@
                (cut_entry, mixed_entry, reordered_entry, other_entry))
 
 
+# FLAT WINDOWS
+# Each patch is 6x6 input pixels, given as offsets from FLAT_BASE. Placed with
+# its top left corner at input (m - 2, n - 2), it alone decides the hash of the
+# grid window at (2m + p, 2n + q), so the window's tensor is the same wherever
+# the patch goes. The patches were found by a random search over noise and
+# ramps at the reset pre-scaler taps.
+FLAT_BASE = 500
+
+REVIEW_WINDOWS = {
+    # flat at reset settings, angle 2, bucket 17 in release 1.0
+    "E1": {"tensor": (-20, 40, 100), "phase": (0, 0),
+           "patch": [[-2, -8, 2, 5, -2, 6],
+                     [10, -1, 10, -9, -10, 10],
+                     [-7, 12, -2, 9, -11, 9],
+                     [2, -9, -8, -6, 0, 6],
+                     [3, -6, 7, -9, 3, 7],
+                     [-4, 0, -10, -2, 0, 3]]},
+    # an edge running along y, below S1 = 256, bucket 1 in release 1.0
+    "E3 edge": {"tensor": (201, 0, 201), "phase": (1, 0),
+                "patch": [[-40, -22, -11, 15, 35, 39],
+                          [-40, -21, -10, 16, 35, 39],
+                          [-40, -21, -9, 17, 36, 39],
+                          [-39, -21, -8, 18, 37, 39],
+                          [-38, -20, -7, 19, 38, 39],
+                          [-37, -19, -7, 20, 38, 39]]},
+    # Tq = 0 but strength 1 with S1 = 100, so it keeps its angle and coherence
+    "E3 coherent": {"tensor": (42, -60, 110), "phase": (1, 0),
+                    "patch": [[-2, 6, 3, -8, 1, -2],
+                              [9, -3, -4, -6, 1, -2],
+                              [-4, -10, 10, -6, -10, 3],
+                              [-4, -10, 2, 6, -8, -10],
+                              [-5, -4, -9, -1, 5, 10],
+                              [-1, -1, 4, 4, -1, -7]]},
+}
+
+STRENGTH_MAX = (1 << 21) - 1
+
+
+def plant(image, name, m, n):
+    """Places a review window's patch and returns its grid position."""
+    window = REVIEW_WINDOWS[name]
+    image[m - 2:m + 4, n - 2:n + 4] = FLAT_BASE + np.array(window["patch"])
+    p, q = window["phase"]
+    return 2 * m + p, 2 * n + q
+
+
+def noise_image(rng, height, width, amplitude):
+    return FLAT_BASE + rng.integers(-amplitude, amplitude + 1, size=(height, width))
+
+
+def phase_map(shape):
+    ys, xs = np.meshgrid(np.arange(shape[0]), np.arange(shape[1]), indexing="ij")
+    return 2 * (ys & 1) + (xs & 1)
+
+
+def pixel_with_bucket(stack, y, x, bucket, words, registers, taps):
+    """Output pixel (y, x) as it would be with the kernel of another bucket."""
+    phase = 2 * (y & 1) + (x & 1)
+    kernel = model.entry_taps(words[64 * phase + bucket], taps)
+    window = stack[:, :, y, x]
+    filtered = model.filter_pixel(window, kernel, taps)
+    return int(model.blend(window[:, :, None], np.array([filtered]), registers["blend_table"])[0])
+
+
+def check_review_window(name, position, stack, detail, detail_old, buckets):
+    y, x = position
+    found = tuple(int(v[y, x]) for v in model.tensor(stack))
+    got = (int(detail["buckets"][y, x]), int(detail_old["buckets"][y, x]))
+    if found != REVIEW_WINDOWS[name]["tensor"] or got != buckets:
+        sys.exit(f"error: {name} at grid ({y}, {x}) has a, b, T = {found} and buckets {got},"
+                 f" expected {REVIEW_WINDOWS[name]['tensor']} and {buckets}")
+    print(f"flat {name} at grid ({y}, {x}): a, b, T = {found}, bucket {got[1]} in 1.0, {got[0]} in 1.1")
+
+
+def case_flat(taps):
+    rng = np.random.default_rng(9009)
+    width, height = 48, 8
+
+    # Frames 0 and 1 share an image: texture in the first 12 columns, then
+    # noise with the review's E1 window and a clean edge.
+    shared = noise_image(rng, height, width, 14)
+    shared[:, :12] = textured_image(rng, height, 12, detail=1.0)
+    e1_at = plant(shared, "E1", 3, 16)
+    edge_at = plant(shared, "E3 edge", 4, 26)
+    quiet = noise_image(rng, height, width, 16)
+    coherent_at = plant(quiet, "E3 coherent", 3, 20)
+    textured = textured_image(rng, height, width, detail=0.5)
+
+    reset = model.RESET_REGISTERS
+    angles_coherent = {8 * angle + 1 for angle in range(8)}
+    frames = [
+        ("S1 = 0", dict(reset, strength=(0,) + reset["strength"][1:]), shared, set()),
+        ("reset settings", dict(reset), shared, angles_coherent | {8, 9}),
+        ("S1 = 100", dict(reset, strength=(100,) + reset["strength"][1:]), quiet, angles_coherent),
+        ("every window flat", dict(reset, strength=(STRENGTH_MAX,) * 3), textured,
+         set(range(1, 64, 8)) | set(range(8, 64, 8))),
+    ]
+
+    # Bucket 0 of each phase gets a kernel of about a quarter of unit gain, so
+    # that a flat window on any other entry changes its output pixel.
+    words = random_kernels(rng, taps, 40)
+    words[::64] = random_kernels(rng, taps, 40, gain=64)[::64]
+
+    outputs = []
+    changed = []
+    for index, (name, registers, image, required) in enumerate(frames):
+        output, detail = model.frame(image, words, registers, taps, detail=True, rule="1.1")
+        output_old, detail_old = model.frame(image, words, registers, taps, detail=True, rule="1.0")
+        stack = model.windows(detail["grid"])
+        _, _, tensor_t = model.tensor(stack)
+        moved = detail["buckets"] != detail_old["buckets"]
+        differ = output != output_old
+        phases = phase_map(output.shape)
+        print(f"flat frame {index} ({name}): {int(np.sum(tensor_t < 256))} windows with T below 256,"
+              f" {int(moved.sum())} buckets and {int(differ.sum())} pixels changed from release 1.0")
+
+        if index == 0 and (moved.any() or differ.any()):
+            sys.exit("error: with S1 = 0 the output differs from release 1.0")
+        if index > 0 and not moved.any():
+            sys.exit(f"error: flat frame {index} has no window that release 1.0 bucketed elsewhere")
+        hidden = int(np.sum(moved & ~differ))
+        if hidden:
+            sys.exit(f"error: flat frame {index} has {hidden} windows whose changed bucket does not"
+                     f" show in the output pixel")
+        for phase in range(4):
+            seen = set(int(b) for b in np.unique(detail_old["buckets"][moved & (phases == phase)]))
+            if not required <= seen:
+                sys.exit(f"error: flat frame {index}, phase {phase} has no flat window in release 1.0"
+                         f" buckets {sorted(required - seen)}")
+
+        if index == 1:
+            check_review_window("E1", e1_at, stack, detail, detail_old, (0, 17))
+            y, x = e1_at
+            values = {pixel_with_bucket(stack, y, x, b, words, registers, taps) for b in (0, 16, 17)}
+            if len(values) != 3:
+                sys.exit("error: E1 gives the same output pixel with buckets 0, 16 and 17")
+            check_review_window("E3 edge", edge_at, stack, detail, detail_old, (0, 1))
+        if index == 2:
+            y, x = coherent_at
+            kept = int(detail_old["buckets"][y, x])
+            check_review_window("E3 coherent", coherent_at, stack, detail, detail_old, (kept, kept))
+            if kept % 8 != 3:
+                sys.exit(f"error: E3 coherent window takes bucket {kept}, not strength 1 and coherent")
+            if pixel_with_bucket(stack, y, x, 0, words, registers, taps) == output[y, x]:
+                sys.exit("error: E3 coherent window gives the same output pixel with bucket 0")
+
+        outputs.append(output_old if rule == "1.0" else output)
+        changed.append(differ.flatten())
+
+    stream = []
+    for _, _, image, _ in frames:
+        stream += frame_stream(image)
+    output = np.concatenate([o.flatten() for o in outputs])
+    lines = []
+    for _, registers, _, _ in frames:
+        lines += register_lines(registers, width, height)
+    write_lines("flat_regs.hex", lines)
+    write_words("flat_kernels.hex", words)
+    write_stream("flat_in.hex", stream)
+    write_pixels("flat_out.hex", output)
+    write_words("flat_changed.hex", np.flatnonzero(np.concatenate(changed)))
+    write_info("flat_info.hex", width, height, len(stream), output.size, range(256), (len(frames),))
+
+
 README = """\
 Testbench cases
 ===============
@@ -439,6 +613,9 @@
      - input stream, ``{sof, eol, data[9:0]}`` a line
    * - ``*_out.hex``
      - expected output pixels in raster order, frames one after another
+   * - ``flat_changed.hex``
+     - output pixels of the flat case whose expected value differs between
+       the bucket rules of release 1.0 and 1.1, by index into ``flat_out.hex``
 """
 
 
@@ -446,13 +623,16 @@
     parser = argparse.ArgumentParser(description="Write the Mauchline-SR testbench cases")
     parser.add_argument("--taps", type=int, help="KERNEL_TAPS, read from the top by default")
     parser.add_argument("--out", help="folder to write, tests/cases by default")
+    parser.add_argument("--rule", choices=model.RULES, default=model.RULES[-1],
+                        help="bucket rule of the expected outputs")
     args = parser.parse_args()
-    global CASES
+    global CASES, rule
     if args.out:
         CASES = os.path.abspath(args.out)
+    rule = args.rule
     taps = kernel_taps(args.taps)
     model.footprint(taps)
-    print(f"KERNEL_TAPS = {taps}")
+    print(f"KERNEL_TAPS = {taps}, bucket rule of release {rule}")
 
     os.makedirs(CASES, exist_ok=True)
     for name in os.listdir(CASES):
@@ -473,6 +653,7 @@
     case_reset_cfg(taps)
     case_malformed(taps)
     case_staging(taps)
+    case_flat(taps)
 
     total = 0
     for name, lines, size in written:
--- a/tb/tb_mauchline_sr.sv
+++ b/tb/tb_mauchline_sr.sv
@@ -123,6 +123,7 @@
   logic [31:0] info      [0:15];
   logic [43:0] regs_a    [0:12];
   logic [43:0] regs_b    [0:12];
+  logic [43:0] regs_flat [0:63];     // 13 writes for each frame of the flat case
   logic [31:0] kernels_a [0:2047];
   logic [31:0] kernels_b [0:2047];
   logic [7:0]  entries   [0:255];
@@ -972,6 +973,41 @@
     expect_quiet(200);
   endtask
 
+  // Flat windows: one frame for each register set, with a pause and a
+  // register load between frames and the kernels loaded once.
+  task automatic test_flat();
+    int frames;
+    int frame_words;
+
+    watchdog_ns = 3.0e5;
+    read_case("flat");
+    $readmemh("tests/cases/flat_regs.hex", regs_flat);
+    $readmemh("tests/cases/flat_kernels.hex", kernels_a);
+    frames = int'(info[5]);
+    frame_words = in_end / frames;
+    if (frames < 1 || frames > 4 || frames * frame_pixels != out_end)
+      fail($sformatf("flat case: %0d frames do not give %0d output pixels", frames, out_end));
+    power_on();
+    load_all_entries(1'b0);
+
+    in_gap_percent = 10;
+    ready_drop_percent = 10;
+    for (int frame = 0; frame < frames; frame++) begin
+      for (int i = 0; i < 13; i++)
+        regs_a[i] = regs_flat[13 * frame + i];
+      load_registers(1'b0);
+      check_registers(1'b0, $sformatf("flat frame %0d", frame));
+      in_end = (frame + 1) * frame_words;
+      start_frames();
+      wait_output((frame + 1) * frame_pixels, 20000);
+      pause_and_wait_idle((frame + 1) * frame_pixels);
+      hold_off_expected = 1'b1;
+    end
+    ready_drop_percent = 0;
+    expect_quiet(200);
+    expect_register(STATUS, IDLE, "after the flat frames");
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -995,6 +1031,7 @@
       "malformed":            test_malformed();
       "registers":            test_registers();
       "staging":              test_staging();
+      "flat":                 test_flat();
       default:                fail($sformatf("unknown test %s", test_name));
     endcase
     if (checked_pixels == 0 && test_name != "registers")
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=reset_cfg",
       "+test=malformed",
       "+test=registers",
-      "+test=staging"
+      "+test=staging",
+      "+test=flat"
     ]
   },
   "spec": "doc/plan.rst",

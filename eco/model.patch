diff --git a/model/gen_cases.py b/model/gen_cases.py
index 4cf1322..da11bd7 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,6 @@
 # Test case generator
 
+import argparse
 import os
 import random
 import sys
@@ -261,7 +262,7 @@ def hex_line(value, digits):
     return f"{value:0{digits}x}"
 
 
-def main():
+def main(output):
     rng = random.Random(SEED)
 
     # build one rate table per engine
@@ -313,16 +314,16 @@ def main():
         raise RuntimeError("the cases miss a required program, context, level or QP")
 
     # write the files
-    os.makedirs(OUTPUT, exist_ok=True)
+    os.makedirs(output, exist_ok=True)
     for engine, table in enumerate(tables):
         rows = model.pack_rate_table(table)
-        with open(os.path.join(OUTPUT, f"rate_table_e{engine}.hex"), "w") as handle:
+        with open(os.path.join(output, f"rate_table_e{engine}.hex"), "w") as handle:
             handle.writelines(hex_line(row, 64) + "\n" for row in rows)
-    with open(os.path.join(OUTPUT, "weights.hex"), "w") as handle:
+    with open(os.path.join(output, "weights.hex"), "w") as handle:
         handle.writelines(hex_line(weight, 2) + "\n" for weight in WEIGHTS)
-    with open(os.path.join(OUTPUT, "base.hex"), "w") as handle:
+    with open(os.path.join(output, "base.hex"), "w") as handle:
         handle.write(hex_line(BASE, 4) + "\n")
-    with open(os.path.join(OUTPUT, "groups.hex"), "w") as handle:
+    with open(os.path.join(output, "groups.hex"), "w") as handle:
         handle.write(hex_line(len(groups), 32) + "\n")
         for group, result in zip(groups, results):
             header = group["header"]
@@ -339,5 +340,125 @@ def main():
           f"{header_errors} header errors, {down_zero} with down 0 on a nonzero coefficient)")
 
 
+# Evaluate command cases from release 1.2
+
+EVALUATE_SEED = SEED + 1
+EVALUATE_COUNT = 12
+EVALUATE_CYCLE = 40
+
+
+def random_lambda_table(rng, span):
+    """Return (thresholds, values, slopes) with non-decreasing thresholds."""
+    step = span // 8
+    thresholds = sorted(step * index + rng.randrange(-step // 4, step // 4) for index in range(1, 8))
+    values = [rng.randrange(300, 3000) for _ in range(model.SEGMENTS)]
+    slopes = [rng.randrange(-8192, 8192) & 0xFFFF for _ in range(model.SEGMENTS)]
+    return thresholds, values, slopes
+
+
+def rewrite_table(rng, table, kind):
+    """Return table after a scene change of the given kind."""
+    thresholds, values, slopes = (list(part) for part in table)
+    if kind == "top":
+        values = [65535] * model.SEGMENTS
+        slopes = [0x7FFF] * model.SEGMENTS
+    elif kind == "bottom":
+        values = [0] * model.SEGMENTS
+        slopes = [0x8000] * model.SEGMENTS
+    elif kind == "same":
+        pass
+    else:
+        for index in rng.sample(range(model.SEGMENTS), 3):
+            values[index] = rng.randrange(300, 3000)
+            slopes[index] = rng.randrange(-8192, 8192) & 0xFFFF
+        thresholds = sorted(value + rng.randrange(-2000, 2000) for value in thresholds)
+    return thresholds, values, slopes
+
+
+def evaluate_trace(table_a, table_b, word):
+    """Return BASE before and after the command, from the cycle model."""
+    _, base, landings = model.rate_control_trace(
+        EVALUATE_CYCLE + 10, table_a, words={0: word}, commands=[EVALUATE_CYCLE],
+        table_writes={EVALUATE_CYCLE // 2: table_b})
+    if [source for _, _, source in landings] != ["word", "command"]:
+        raise RuntimeError(f"unexpected evaluations {landings}")
+    return base[EVALUATE_CYCLE + 4], base[EVALUATE_CYCLE + 5]
+
+
+def lambda_pair(rng, engine, base_a, base_b, tables, same):
+    """Find a group whose levels differ between the two bases."""
+    for attempt in range(4000):
+        qt = rng.randrange(18, 46)
+        qo = max(0, qt - rng.randrange(0, 10))
+        program = rng.randrange(8)
+        step = model.reconstruct(1, qt)
+        unit = model.dequantize(1, qo)
+        levels = []
+        for _ in range(16):
+            level = max(0, round(step * rng.uniform(0.2, 3.0) / unit))
+            levels.append(-level if rng.random() < 0.4 else level)
+        group = group_of(engine, program, qo, qt, rng.randrange(model.CONTEXTS), levels, "evaluate")
+        header, group_levels = group["header"], group["levels"]
+        result_a = model.process_group(header, group_levels, base_a, WEIGHTS, tables[engine])
+        result_b = model.process_group(header, group_levels, base_b, WEIGHTS, tables[engine])
+        if same or result_a["levels"] != result_b["levels"]:
+            return group, result_a, result_b
+    raise RuntimeError(f"no group tells base {base_a} from base {base_b}")
+
+
+def evaluate_cases(output):
+    """Write the table rewrites, commands and groups that the evaluate test replays."""
+    rng = random.Random(SEED)
+    tables = [make_rate_table(rng) for _ in range(ENGINES)]
+    rng = random.Random(EVALUATE_SEED)
+    kinds = ["top", "bottom", "threshold", "same"] + ["scene"] * (EVALUATE_COUNT - 4)
+    words = []
+    groups = []
+    for index, kind in enumerate(kinds):
+        engine = index % ENGINES
+        while True:
+            table_a = random_lambda_table(rng, 0x0004_0000)
+            word = rng.randrange(0, 0x0004_8000)
+            table_b = rewrite_table(rng, table_a, kind)
+            if kind == "threshold":
+                thresholds = list(table_b[0])
+                thresholds[3] = word
+                table_b = (sorted(thresholds), table_b[1], table_b[2])
+            base_a, base_b = evaluate_trace(table_a, table_b, word)
+            if (base_a == base_b) == (kind == "same") and 64 <= base_a <= 4000:
+                break
+        group, result_a, result_b = lambda_pair(rng, engine, base_a, base_b, tables, kind == "same")
+        words.extend(table_a[0])
+        words.extend(value | (slope << 16) for value, slope in zip(table_a[1], table_a[2]))
+        words.extend(table_b[0])
+        words.extend(value | (slope << 16) for value, slope in zip(table_b[1], table_b[2]))
+        words.extend([word, base_a, base_b, result_a["lambda_inv"], result_b["lambda_inv"]])
+        groups.append((group, result_b))
+        print(f"case {index} ({kind}): word {word}, BASE {base_a} then {base_b}, "
+              f"lambda_inv {result_a['lambda_inv']} then {result_b['lambda_inv']}, engine {engine}")
+
+    os.makedirs(output, exist_ok=True)
+    with open(os.path.join(output, "commands.hex"), "w") as handle:
+        handle.write(hex_line(len(kinds), 8) + "\n")
+        handle.writelines(hex_line(value & 0xFFFFFFFF, 8) + "\n" for value in words)
+    with open(os.path.join(output, "groups.hex"), "w") as handle:
+        handle.write(hex_line(len(groups), 32) + "\n")
+        for group, result in groups:
+            header = group["header"]
+            beats = model.pack_input(header["program"], header["qo"], header["qt"],
+                                     header["context"], group["levels"])
+            beats += model.pack_output(result)
+            handle.writelines(hex_line(beat, 32) + "\n" for beat in beats)
+    print(f"wrote {len(kinds)} evaluate cases to {output}")
+
+
 if __name__ == "__main__":
-    main()
+    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
+    parser.add_argument("--output", default=OUTPUT, help="folder for the files")
+    parser.add_argument("--evaluate", action="store_true",
+                        help="write the evaluate command cases instead of the release 1.1 cases")
+    arguments = parser.parse_args()
+    if arguments.evaluate:
+        evaluate_cases(arguments.output)
+    else:
+        main(arguments.output)
diff --git a/model/test_model.py b/model/test_model.py
index a26ec3a..66059a0 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -145,6 +145,51 @@ for qt in range(model.QP_MAX + 1):
 check_at_most("final costs at the extremes", worst_cost, COST_BOUND)
 check_at_most("bound against M / 637", COST_BOUND, model.M // 637)
 
+# Evaluate command and revision from release 1.2
+check("ID of release 1.2", model.identification(2), 0x47545212)
+check("ID of release 1.1", model.identification(2, 0), 0x47545202)
+check("CTRL.evaluate reads 0", model.ctrl_read(0x0001_0302), 0x0000_0302)
+
+old_table = (thresholds, values, slopes)
+new_table = (thresholds, [900, 800, 700, 600, 500, 400, 300, 200], slopes)
+old_base = model.base_lambda(3560, *old_table)
+new_base = model.base_lambda(3560, *new_table)
+check("tables give different bases", (old_base, new_base), (210, 810))
+
+# Rewrite the table after the word, then evaluate in cycle 40
+_, base, landings = model.rate_control_trace(60, old_table, words={0: 3560},
+                                             commands=[40], table_writes={20: new_table})
+check("word lands five cycles after it", (base[4], base[5]), (1024, old_base))
+check("table write alone keeps BASE", base[39], old_base)
+check("command lands in cycle e + 5", (base[44], base[45]), (old_base, new_base))
+check("command is one evaluation", [source for _, _, source in landings], ["word", "command"])
+
+# A word in cycle e - 1 is the one evaluated
+_, base, landings = model.rate_control_trace(60, new_table, words={0: 10, 39: 3560}, commands=[40])
+check("word in e - 1: command evaluates it", [(cycle, value) for cycle, value, _ in landings],
+      [(5, model.base_lambda(10, *new_table)), (44, new_base), (45, new_base)])
+
+# A word in cycle e leaves the command without effect
+_, base, landings = model.rate_control_trace(60, new_table, words={0: 10, 40: 3560}, commands=[40])
+check("word in e: command has no effect", [(cycle, source) for cycle, _, source in landings],
+      [(5, "word"), (45, "word")])
+check("word in e: BASE holds the word's result", base[59], new_base)
+
+# A word in cycle e + 1 lands after the command's result
+fullness, base, landings = model.rate_control_trace(60, new_table, words={0: 10, 41: 3560}, commands=[40])
+check("word in e + 1: command first, then the word",
+      [(cycle, value, source) for cycle, value, source in landings],
+      [(5, model.base_lambda(10, *new_table), "word"), (45, model.base_lambda(10, *new_table), "command"),
+       (46, new_base, "word")])
+check("word in e + 1: FULLNESS", (fullness[41], fullness[42]), (10, 3560))
+
+# A table write in cycles e + 1 to e + 4 cancels the command, one in e + 5 does not
+for offset in range(1, 6):
+    _, base, _ = model.rate_control_trace(60, new_table, words={0: 3560}, commands=[40],
+                                          table_writes={20: old_table, 40 + offset: new_table})
+    expected = old_base if offset == 5 else new_base
+    check(f"table write in e + {offset}", base[59], expected)
+
 # Pack and unpack beats and rate rows
 check("header packing", model.pack_header(5, 51, 63, 3), 0x033F3305)
 check("level packing", model.unpack_levels(model.pack_levels([1, -1, 32767, -32768, 0, 2, -2, 3])),
diff --git a/model/trq_model.py b/model/trq_model.py
index 67fd577..4a84f8e 100644
--- a/model/trq_model.py
+++ b/model/trq_model.py
@@ -285,3 +285,66 @@ def unpack_rate_table(rows):
     return [[unpack_rate_row(rows[rate_row_address(context, position)])
              for position in range(POSITIONS)]
             for context in range(CONTEXTS)]
+
+
+# Registers from release 1.2
+
+REVISION = 1
+CTRL_EVALUATE = 1 << 16
+CTRL_FIELDS = 0x7F03
+EVALUATION_CYCLES = 5
+
+
+def identification(engines, revision=REVISION):
+    return 0x47545200 | ((revision & 0xF) << 4) | (engines & 0xF)
+
+
+def ctrl_read(written):
+    """Return CTRL as read after a write; the evaluate bit reads 0."""
+    return written & CTRL_FIELDS
+
+
+def rate_control_trace(cycles, table, words=None, commands=(), table_writes=None,
+                       fullness=0, base=1024):
+    """Run rate control cycle by cycle and return what FULLNESS and BASE hold.
+
+    table is (thresholds, values, slopes) as base_lambda takes them. words maps
+    a cycle to the word accepted in it, commands lists the cycles e in which a
+    CTRL write with evaluate set is performed, and table_writes maps a cycle
+    to the whole table after the THRESHOLD or SEGMENT write performed in it.
+
+    Returns (fullness_by_cycle, base_by_cycle, landings). FULLNESS in cycle c
+    holds the last word accepted before c, and BASE in cycle c is what a
+    header accepted in cycle c takes. landings lists (cycle, base, source)
+    for every evaluation written to BASE.
+    """
+    words = words or {}
+    table_writes = table_writes or {}
+    commands = set(commands)
+    pending = []
+    fullness_by_cycle = []
+    base_by_cycle = []
+    landings = []
+    for cycle in range(cycles):
+        # Write every evaluation that lands now
+        for start, value, source in [entry for entry in pending if entry[0] + EVALUATION_CYCLES == cycle]:
+            base = value
+            landings.append((cycle, value, source))
+        pending = [entry for entry in pending if entry[0] + EVALUATION_CYCLES > cycle]
+        fullness_by_cycle.append(fullness)
+        base_by_cycle.append(base)
+
+        # Cancel every evaluation in progress on a table write
+        if cycle in table_writes:
+            table = table_writes[cycle]
+            pending = []
+
+        # Start this cycle's evaluation: a word wins over the command because
+        # it is newer than FULLNESS
+        if cycle in words:
+            fullness = words[cycle] & 0xFFFFFFFF
+            if cycle not in table_writes:
+                pending.append((cycle, base_lambda(fullness, *table), "word"))
+        elif cycle in commands and cycle not in table_writes:
+            pending.append((cycle, base_lambda(fullness, *table), "command"))
+    return fullness_by_cycle, base_by_cycle, landings

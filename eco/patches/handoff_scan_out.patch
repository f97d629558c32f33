--- a/scripts/handoff_model.py
+++ b/scripts/handoff_model.py
@@ -12,6 +12,8 @@
 FIGURES = [f"{figure}_{delay}_{edge}" for figure in ("slack", "arrival", "slew")
            for delay in ("max", "min") for edge in EDGES]
 BIT = re.compile(r"^(\w+)\[(\d+)\]$")
+# Release 1.1 gates these with scan_en
+SCAN_OUT = [f"scan_out[{bit}]" for bit in range(8)]
 
 
 def number(text):
@@ -35,6 +37,19 @@
     return ports
 
 
+def gated_outputs(ports, path):
+    """Stop unless every scan_out bit is untimed in the functional table, as the model's header states."""
+    missing = [port for port in SCAN_OUT if port not in ports]
+    if missing:
+        sys.exit(f"{path}: no port {missing[0]}")
+    timed = [port for port in SCAN_OUT
+             if ports[port]["clock"] is not None
+             or any(ports[port][f"slack_{delay}_{edge}"] is not None for delay in ("max", "min") for edge in EDGES)]
+    if timed:
+        sys.exit(f"{path}: {' '.join(timed)} timed in functional mode (a clock or a finite slack), but the model "
+                 "states that release 1.1 holds scan_out[7:0] at zero there")
+
+
 def constraints(sdc):
     """Periods and setup and hold uncertainty of each clock, the driving cell and the load, from the hand-off SDC."""
     text = Path(sdc).read_text()
@@ -142,6 +157,9 @@
         f"   from {source}, the flat timing of the routed netlist on sign-off's {corner} parasitics with the",
         "   block's own functional SDC. Do not edit.",
         "",
+        "   Release 1.1 gates scan_out[7:0] with scan_en, so in functional mode these outputs are zero and have",
+        "   no arc. In shift mode they carry the scan chains through the gate.",
+        "",
         f"   Every arc is exact with a {driver} driving each input and {load:g} fF on each output, and the",
         "   values are scalars taken at that condition. The arcs carry sign-off's on-chip variation (5% early",
         "   and late on cells and nets, 10% on the SRAMs), so the top must not derate this cell again.",
@@ -211,6 +229,7 @@
     args = parser.parse_args()
 
     ports = boundary(args.boundary)
+    gated_outputs(ports, args.boundary)
     clocks, driver, load, resets = constraints(args.sdc)
     missing = [clock for clock in clocks if clock not in ports]
     if missing:
--- a/scripts/handoff_sdc.py
+++ b/scripts/handoff_sdc.py
@@ -11,6 +11,16 @@
 BUDGET = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) (\S+) (.+)$")
 TREE_TEST = "if {[info exists ::clock_tree_built] && $::clock_tree_built} {"
 
+# Release 1.1 note of each mode, and the scan_en value that it rests on
+SCAN_OUT_NOTES = {
+    "func": ("0", [
+        "# Release 1.1 gates scan_out[7:0] with scan_en. They are held at zero while scan_en is low, so their",
+        "# budgets time no path in this mode."]),
+    "shift": ("1", [
+        "# Release 1.1 gates scan_out[7:0] with scan_en, which this mode holds high, so scan_out carries the",
+        "# chains through the gate."]),
+}
+
 def arrivals(path):
     """{clock: (mean, reference pin, early, late, registers)} in ps, from the flat session's table."""
     table = {}
@@ -111,6 +121,35 @@
     return result
 
 
+def scan_out_note(lines, source, mode):
+    """The lines with the mode's scan_out note above the first output budget that names a scan_out port."""
+    if mode not in SCAN_OUT_NOTES:
+        sys.exit(f"no scan_out note for mode {mode}")
+    value, note = SCAN_OUT_NOTES[mode]
+    if f"set_case_analysis {value} [get_ports scan_en]" not in lines:
+        sys.exit(f"{source} does not hold scan_en at {value}, which the scan_out note of mode {mode} rests on")
+
+    # Commands may run over several lines, so each is read whole
+    holding = set()
+    command = ""
+    for index, line in enumerate(lines):
+        if not command:
+            if line.startswith("#"):
+                continue
+            start = index
+        command = f"{command} {line}" if command else line
+        if command.count("[") > command.count("]"):
+            continue
+        setting = re.match(r"set (\w+) \[get_ports ", command)
+        if setting and "scan_out" in command:
+            holding.add(setting.group(1))
+        budget = re.match(r"set_output_delay .* (\$(\w+)|\[get_ports .*\])$", command)
+        if budget and (budget.group(2) in holding or "scan_out" in budget.group(1)):
+            return lines[:start] + note + lines[start:]
+        command = ""
+    sys.exit(f"{source}: no output budget names a scan_out port")
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--source", required=True, help="the block's SDC of the mode")
@@ -123,7 +162,7 @@
 
     table = arrivals(args.arrivals)
     lines = header(args.source, args.mode, args.corner, table, signed_off(table, args.report, args.mode, args.corner))
-    lines += convert(args.source, table)
+    lines += scan_out_note(convert(args.source, table), args.source, args.mode)
     args.out.write_text("\n".join(lines) + "\n")
     print(f"{args.out}: {args.mode} at {args.corner}, " +
           ", ".join(f"{clock} mean {mean:.2f} ps" for clock, (mean, *_) in table.items()))

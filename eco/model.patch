diff --git a/model/README.rst b/model/README.rst
index 538f0ba..20ce024 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -36,8 +36,8 @@ part of rank 180), the encoder (zero syndrome), the EXP, MT and alpha tables
 against the specification, the fast WHT against its sum, N(ONE (.) X) = X,
 design review case DR-1, extrinsic check-node outputs (an edge's output does not
 change with its own input), a noiseless frame decoded in the initial pass, the
-limit clamp, the stream and memory word packing, and the S and E tables in
-``rtl/ldpc_code.vh``. Each test was seen to fail once with a table entry, a
+limit clamp, a noise frame at limit 0 decoded as at limit 10, the stream and
+memory word packing, and the S and E tables in ``rtl/ldpc_code.vh``. Each test was seen to fail once with a table entry, a
 transform step or a header value altered.
 
 Interface
@@ -70,6 +70,9 @@ Other checks import the model with ``sys.path.insert(0, "model")``.
      - 360 symbols from 180, and the 180 check values
    * - ``decode(llr, limit)``, ``decode_frame(llr, limit)``
      - (info bits as an int, converged, iterations), and the same with decisions and banks
+   * - ``clamp_limit(limit)``
+     - the limit that the decoder latches from CONTROL[3:0]: 0 gives the maximum of 10
+       (register map revision 2; 1 in revision 1 and before), 1 to 10 stay, 11 to 15 give 10
    * - ``new_banks()``, ``variable_phase(llr, banks, first_pass)``, ``check_phase(banks, r)``
      - one phase at a time, for unit-level comparison
    * - ``pack_input(llr)``, ``pack_output(bits)``, ``status_word(converged, iterations)``
diff --git a/model/ldpc_model.py b/model/ldpc_model.py
index 99a6aad..82f6be3 100644
--- a/model/ldpc_model.py
+++ b/model/ldpc_model.py
@@ -392,7 +392,10 @@ def check_phase(banks, r):
 
 
 def clamp_limit(limit):
-    return min(MAX_ITERATIONS, max(1, limit))
+    """The latched limit: 0 selects the maximum (register map revision 2), 11 to 15 clamp to it."""
+    if limit == 0:
+        return MAX_ITERATIONS
+    return min(MAX_ITERATIONS, limit)
 
 
 def info_bits_of(decisions):
diff --git a/model/test_model.py b/model/test_model.py
index ae8ff4b..3c52bb0 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -106,7 +106,8 @@ def test_noiseless_decode():
 
 
 def test_limit_and_packing():
-    assert [model.clamp_limit(limit) for limit in range(16)] == [1] + list(range(1, 11)) + [10] * 5
+    # CONTROL[3:0] = 0 selects the maximum of 10 (revision 2; 1 in revision 1 and before), 11 to 15 clamp to 10
+    assert [model.clamp_limit(limit) for limit in range(16)] == [10] + list(range(1, 11)) + [10] * 5
     rng = random.Random(15)
     llr = [rng.randrange(-32, 32) for _ in range(1440)]
     beats = model.pack_input(llr)
@@ -155,9 +156,19 @@ def test_code_header(path=HEADER):
             assert (exponents >> (4 * slot)) & 15 == model.E[r][c], "ROW_EXPONENTS_%d slot %d" % (r, slot)
 
 
+def test_limit_zero_decode():
+    # A noise frame never converges, so a limit of 0 runs the full 10 iterations, bit for bit as a limit of 10.
+    llr = model.noise_frame(random.Random(16))
+    at_zero = model.decode_frame(llr, 0)
+    at_ten = model.decode_frame(llr, 10)
+    assert not at_zero["converged"] and at_zero["iterations"] == 10, \
+        "limit 0: converged %s after %d" % (at_zero["converged"], at_zero["iterations"])
+    assert at_zero["info_bits"] == at_ten["info_bits"] and at_zero["banks"] == at_ten["banks"], "limit 0 differs from 10"
+
+
 TESTS = [test_no_four_cycle, test_parity_solvable, test_encoder_syndrome, test_tables,
          test_wht_definition, test_norm_one, test_design_review_dr1, test_noiseless_decode,
-         test_limit_and_packing, test_code_header]
+         test_limit_and_packing, test_limit_zero_decode, test_code_header]
 
 
 def run(tests):

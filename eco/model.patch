# ---------------------------------------------------------------------------
# model.patch : release 1.2, STATUS underflow write-one-to-clear
# ---------------------------------------------------------------------------
--- a/model/waxwing_model.py
+++ b/model/waxwing_model.py
@@ -65,6 +65,10 @@
 
 ID_VALUE = 0x574B5250
 
+STATUS_UNDERFLOW      = 0xF << 12
+STATUS_TEMPLATE_ERROR = 1 << 16
+STATUS_W1C            = STATUS_UNDERFLOW | STATUS_TEMPLATE_ERROR
+
 
 def template_address(template, tap):
     return REG_TEMPLATE + 4 * (TEMPLATE_TAPS * template + tap)
@@ -135,6 +139,17 @@
         return self.templates[1 + p]
 
 
+def status_flags(flags, write=None, underflow=0, template_error=False):
+    """The STATUS flags after one cycle. A write of 1 clears a W1C bit, and
+    a flag set in the write's decode cycle wins over the clear."""
+    if write is not None:
+        flags &= ~(write & STATUS_W1C)
+    flags |= (underflow & 0xF) << 12
+    if template_error:
+        flags |= STATUS_TEMPLATE_ERROR
+    return flags
+
+
 # ---------------------------------------------------------------------------
 # Lane words and shot records
 # ---------------------------------------------------------------------------
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -379,6 +379,19 @@
     assert config.read(wm.REG_ID) == 0x574B5250
 
 
+
+# Seen failing with the clear applied after the set in the decode cycle.
+def test_status_write_one_to_clear():
+    overflow = 0x5 << 8
+    flags = wm.status_flags(overflow, underflow=0b0011, template_error=True)
+    assert flags == overflow | 0x3000 | wm.STATUS_TEMPLATE_ERROR
+    assert wm.status_flags(flags, write=0) == flags
+    assert wm.status_flags(flags, write=0x2000) == overflow | 0x1000 | wm.STATUS_TEMPLATE_ERROR
+    assert wm.status_flags(flags, write=0x00010000) == overflow | 0x3000
+    assert wm.status_flags(flags, write=0xFFFFFFFF) == overflow
+    assert wm.status_flags(flags, write=0x1000, underflow=0b0001) == flags
+    assert wm.status_flags(0, write=0x1000, underflow=0b0010) == 0x2000
+
 if __name__ == "__main__":
     failures = 0
     for name, check in sorted(globals().items()):

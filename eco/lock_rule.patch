LOCK (F0) passes the form check only on a memory form whose template sets bit 30. The
forms case puts F0 on the branches and on both forms, with bit 30 set and clear, in every lane.

diff --git a/model/fill.py b/model/fill.py
index dddd1c7..39c6f6d 100644
--- a/model/fill.py
+++ b/model/fill.py
@@ -46,7 +46,8 @@ def form_check(selects, decoded):
         return False
     if mandatory != 1 and has_66 and not (selects >> 25) & 1:
         return False
-    if 0xF0 in prefixes and not repeat:
+    # bit 30 also allows rep as a branch hint, so lock needs the memory form too
+    if 0xF0 in prefixes and not (repeat and decoded.memory_form):
         return False
     if decoded.rex_w and not (selects >> 31) & 1:
         return False
diff --git a/model/gen_cases.py b/model/gen_cases.py
index a5a5e40..e5c902c 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -667,6 +667,24 @@ def mandatory_66_code():
     return code
 
 
+# each set fills one window of four starts and turns by one lane a window, so every piece takes every lane
+LOCK_SETS = [
+    [[0xF0, 0x74, 0x10], [0xF0, 0xEB, 0x10], [0xF0, 0x0F, 0x84, 0x00, 0x01, 0x00, 0x00], [0x0F, 0xAB, 0x03]],
+    [[0xF0, 0x0F, 0xAB, 0x03], [0xF0, 0x0F, 0xAB, 0xC3], [0xF0, 0x0F, 0xB3, 0x03], [0xF0, 0x0F, 0xB3, 0xC3]],
+    [[0xF0, 0xE9, 0x00, 0x01, 0x00, 0x00], [0xF3, 0x74, 0x10], [0xF2, 0xEB, 0x10], [0x0F, 0xAB, 0x43, 0x08]],
+    [[0xF0, 0x0F, 0xAB, 0x44, 0x24, 0x08], [0x0F, 0xB3, 0x43, 0x08], [0x0F, 0xB3, 0xC3], [0x0F, 0xAB, 0xC3]],
+]
+
+
+def lock_code():
+    code = []
+    for pieces in LOCK_SETS:
+        for turn in range(4):
+            for piece in pieces[turn:] + pieces[:turn]:
+                code += piece
+    return code
+
+
 def build_forms(lanes):
     case = Case("forms", 105, lanes)
     case.start()
@@ -765,6 +783,13 @@ def build_forms(lanes):
     mandatory = [case.stream(0x321000, mandatory_66_code())]
     case.drain()
 
+    # the table allows lock on no memory form, so bts gets an entry with bit 30 and btr the same one without
+    for opcode, repeat in ((0xAB, True), (0xB3, False)):
+        case.template_write(0x100 + opcode, template(Operation("bt", NONE, "rm", "reg", immediate=opcode), forms="rm",
+                                                     repeat=repeat))
+    lock = case.stream(0x322000, lock_code())
+    case.drain()
+
     # 32-bit mode with 32-bit and 16-bit defaults
     case.mode(0, 1)
     forms_32 = [
@@ -806,6 +831,8 @@ def build_forms(lanes):
     starts = starts_by_window(case)
     if any(starts.get(index) != 4 for indices in mandatory for index in indices):
         raise ValueError("forms: a window of mandatory 66 forms does not hold four starts")
+    if any(starts.get(index) != 4 for index in lock):
+        raise ValueError("forms: a window of lock forms does not hold four starts")
     return case
 
 
diff --git a/rtl/idu_form_check.v b/rtl/idu_form_check.v
index 7a70efa..4c5adca 100644
--- a/rtl/idu_form_check.v
+++ b/rtl/idu_form_check.v
@@ -12,6 +12,7 @@ module idu_form_check (
 
   wire form_allowed;
   wire repeat_allowed;
+  wire lock_allowed;
   reg prefix_allowed;
 
   wire size_allowed;
@@ -20,6 +21,9 @@ module idu_form_check (
   assign repeat_allowed = selects[30];
   assign size_allowed = ~prefix_66 | selects[25];
 
+  // bit 30 also allows rep as a branch hint, so lock needs the memory form too
+  assign lock_allowed = memory_form & repeat_allowed;
+
   // mandatory prefix
   always @(*) begin
     case (selects[29:28])
@@ -30,6 +34,6 @@ module idu_form_check (
     endcase
   end
 
-  assign pass = form_allowed & prefix_allowed & (~prefix_lock | repeat_allowed) & (~rex_w | selects[31]);
+  assign pass = form_allowed & prefix_allowed & (~prefix_lock | lock_allowed) & (~rex_w | selects[31]);
 
 endmodule
diff --git a/tests/cases/forms.exp.hex b/tests/cases/forms.exp.hex
index b154556..3c876df 100644
--- a/tests/cases/forms.exp.hex
+++ b/tests/cases/forms.exp.hex
@@ -1063,7 +1063,7 @@
 11300000040b0000040b00000030009a010000000000000000000000000000000000000000000000
 11300000040b0000040b00000030009d010000000000000000000000000000000000000000000000
 10600000040c0000040c0000003000a001000000000000000000000000000000900fffff00000100
-10700000040c0000040c0000003000a601000000000000000000000000000000950fffff00000100
+11700000040c0000040c0000003000a6010000000000000000000000000000000000000000000000
 10300000040c0000040c0000003000ad01000000000000000000000000000000880c000100000000
 11400000040d0000040d0000003000b0010000000000000000000000000000000000000000000000
 10300000040d0000040d0000003000b40100000000000000000000000000000099000fff00000000
@@ -1259,91 +1259,157 @@
 1040000004480000044800000032101406000000000000000000000000000000c10810ff00000000
 1040000004480000044800000032101806000000000000000000000000000000c14850bf00000000
 1040000004480000044800000032101c06000000000000000000000000000000c10831ff00000000
-20000000044a0000044a000000000000000000000000000200000000000000000000000000000002
-14100000044c0000044c000000330000070000000000000000000000000000008a48003f00000000
-10100000044c0000044c000000330001070000000000000000000000000000008a8871ff00000000
-10200000044c0000044c000000330002070000000000000000000000000000008a4471ff00000000
-10200000044c0000044c000000330004070000000000000000000000000000008808000100000000
-10300000044c0000044c000000330006070000000000000000000000000000008804000100000000
-10300000044c0000044c000000330009070000000000000000000000000000008408017ffffffff8
-18600000044d0000044c00000033000c0700000000000000000000000000000084080fff00001000
-11400000044d0000044d000000330012070000000000000000000000000000000000000000000000
-11300000044d0000044d000000330016070000000000000000000000000000000000000000000000
-10500000044d0000044d000000330019070000000000000080c80fff0000000080880fff04030201
-18400000044e0000044d00000033001e070000000000000080c40fff0000000080840fff00000201
-10200000044e0000044e00000033002207000000000000000000000000000000950bffff00000010
-10300000044e0000044e000000330024070000000000000000000000000000009507ffff00000010
-10200000044e0000044e00000033002707000000000000000000000000000000908bf07f00000010
-11300000044e0000044e000000330029070000000000000000000000000000000000000000000000
-11400000044e0000044e00000033002c070000000000000000000000000000000000000000000000
-11200000044f0000044f000000330030070000000000000000000000000000000000000000000000
-11400000044f0000044f000000330032070000000000000000000000000000000000000000000000
-11600000044f0000044f000000330036070000000000000000000000000000000000000000000000
-1960000004500000044f00000033003c070000000000000000000000000000000000000000000000
-11100000045000000450000000330042070000000000000000000000000000000000000000000000
-11100000045000000450000000330043070000000000000000000000000000000000000000000000
-10300000045000000450000000330044070000000000000000000000000000008800003f00000001
-102000000450000004500000003300470700000000000000000000000000000080810fff00000001
-10300000045000000450000000330049070000000000000000000000000000008601017ffffffff8
-1140000004500000045000000033004c070000000000000000000000000000000000000000000000
-11300000045100000451000000330050070000000000000000000000000000000000000000000000
-11300000045100000451000000330053070000000000000000000000000000000000000000000000
-11400000045100000451000000330056070000000000000000000000000000000000000000000000
-1160000004510000045100000033005a070000000000000000000000000000000000000000000000
-11700000045200000452000000330060070000000000000000000000000000000000000000000000
-11400000045200000452000000330067070000000000000000000000000000000000000000000000
-1040000004520000045200000033006b070000000000000000000000000000008b44000100000000
-1850000004530000045200000033006f070000000000000000000000000000008c04007f00000000
-11400000045300000453000000330074070000000000000000000000000000000000000000000000
-11400000045300000453000000330078070000000000000000000000000000000000000000000000
-1140000004530000045300000033007c070000000000000000000000000000000000000000000000
-16000000045600000456000000340000080000000000000000000000000000000000000000000000
-14200000045b0000045b000000340100090000000000000000000000000000008808000100000000
-12000000045b0000045b000000340102090000000000000000000000000000000000000000000000
-14400000045f0000045f0000003410000a000000000000000000000000000000c108003f00000000
-10400000045f0000045f0000003410040a000000000000000000000000000000c148207f00000000
-10400000045f0000045f0000003410080a000000000000000000000000000000c108213f00000000
-10400000045f0000045f00000034100c0a000000000000000000000000000000c14860ff00000000
-104000000460000004600000003410100a000000000000000000000000000000c148103f00000000
-104000000460000004600000003410140a000000000000000000000000000000c10810ff00000000
-104000000460000004600000003410180a000000000000000000000000000000c14850bf00000000
-1040000004600000046000000034101c0a000000000000000000000000000000c10831ff00000000
-20000000046200000462000000000000000000000000000200000000000000000000000000000000
-142000000464000004640000003500000b000000000000000000000000000000840400c600000000
-103000000464000004640000003500020b000000000000000000000000000000840400c700000008
-104000000464000004640000003500050b0000000000000000000000000000008404014600000100
-104000000464000004640000003500090b00000000000000000000000000000084040fff00002000
-1030000004640000046400000035000d0b0000000000000000000000000000008404017ffffffffe
-102000000465000004650000003500100b000000000000000000000000000000840400ff00000000
-102000000465000004650000003500120b0000000000000000000000000000008704014700000000
-114000000465000004650000003500140b0000000000000000000000000000000000000000000000
-115000000465000004650000003500180b0000000000000000000000000000000000000000000000
-1030000004650000046500000035001d0b0000000000000080c40fff0000000080840fff00001234
-106000000466000004660000003500200b0000000000000080c80fff0000000080880fff04030201
-102000000466000004660000003500260b0000000000000000000000000000008804000100000000
-103000000466000004660000003500280b0000000000000000000000000000008808000100000000
-1020000004660000046600000035002b0b0000000000000000000000000000009507ffff00000010
-1020000004660000046600000035002d0b0000000000000000000000000000009087f07f00000010
-1930000004670000046600000035002f0b0000000000000000000000000000000000000000000000
-106000000467000004670000003500320b0000000000000086060fff0000100080860fff00001234
-114000000467000004670000003500380b0000000000000000000000000000000000000000000000
-1200000004670000046700000035003c0b0000000000000000000000000000000000000000000000
-14400000046b0000046b0000003510000c000000000000000000000000000000c104003f00000000
-10400000046b0000046b0000003510040c000000000000000000000000000000c144207f00000000
-10400000046b0000046b0000003510080c000000000000000000000000000000c104213f00000000
-10400000046b0000046b00000035100c0c000000000000000000000000000000c14460ff00000000
-10400000046c0000046c0000003510100c000000000000000000000000000000c144103f00000000
-10400000046c0000046c0000003510140c000000000000000000000000000000c10410ff00000000
-10400000046c0000046c0000003510180c000000000000000000000000000000c14450bf00000000
-10400000046c0000046c00000035101c0c000000000000000000000000000000c10431ff00000000
-20000000046e0000046e000000000000000000000000000200000000000000000000000000000001
-144000000470000004700000003600000d000000000000000000000000000000c108003f00000000
-104000000470000004700000003600040d000000000000000000000000000000c148207f00000000
-104000000470000004700000003600080d000000000000000000000000000000c108213f00000000
-1040000004700000047000000036000c0d000000000000000000000000000000c14860ff00000000
-104000000471000004710000003600100d000000000000000000000000000000c148103f00000000
-104000000471000004710000003600140d000000000000000000000000000000c10810ff00000000
-104000000471000004710000003600180d000000000000000000000000000000c14850bf00000000
-1040000004710000047100000036001c0d000000000000000000000000000000c10831ff00000000
-20000000047300000473000000000000000000000000000200000000000000000000000000000003
+20000000044a0000044a0000000000000000000001ab01f000000000000000000000000000000000
+20000000044b0000044b0000000000000000000001b301f000000000000000000000000000000000
+15300000044d0000044d000000322000070000000000000000000000000000000000000000000000
+11300000044d0000044d000000322003070000000000000000000000000000000000000000000000
+11700000044d0000044d000000322006070000000000000000000000000000000000000000000000
+10300000044d0000044d00000032200d070000000000000000000000000000008c4bf0c0000000ab
+11300000044e0000044e000000322010070000000000000000000000000000000000000000000000
+11700000044e0000044e000000322013070000000000000000000000000000000000000000000000
+10300000044e0000044e00000032201a070000000000000000000000000000008c4bf0c0000000ab
+11300000044e0000044e00000032201d070000000000000000000000000000000000000000000000
+11700000044f0000044f000000322020070000000000000000000000000000000000000000000000
+10300000044f0000044f000000322027070000000000000000000000000000008c4bf0c0000000ab
+11300000044f0000044f00000032202a070000000000000000000000000000000000000000000000
+11300000044f0000044f00000032202d070000000000000000000000000000000000000000000000
+10300000045000000450000000322030070000000000000000000000000000008c4bf0c0000000ab
+11300000045000000450000000322033070000000000000000000000000000000000000000000000
+11300000045000000450000000322036070000000000000000000000000000000000000000000000
+11700000045000000450000000322039070000000000000000000000000000000000000000000000
+10400000045100000451000000322040070000000000000000000000000000008c4bf0c0000000ab
+11400000045100000451000000322044070000000000000000000000000000000000000000000000
+11400000045100000451000000322048070000000000000000000000000000000000000000000000
+1140000004510000045100000032204c070000000000000000000000000000000000000000000000
+11400000045200000452000000322050070000000000000000000000000000000000000000000000
+11400000045200000452000000322054070000000000000000000000000000000000000000000000
+11400000045200000452000000322058070000000000000000000000000000000000000000000000
+1040000004520000045200000032205c070000000000000000000000000000008c4bf0c0000000ab
+11400000045300000453000000322060070000000000000000000000000000000000000000000000
+11400000045300000453000000322064070000000000000000000000000000000000000000000000
+10400000045300000453000000322068070000000000000000000000000000008c4bf0c0000000ab
+1140000004530000045300000032206c070000000000000000000000000000000000000000000000
+11400000045400000454000000322070070000000000000000000000000000000000000000000000
+10400000045400000454000000322074070000000000000000000000000000008c4bf0c0000000ab
+11400000045400000454000000322078070000000000000000000000000000000000000000000000
+1140000004540000045400000032207c070000000000000000000000000000000000000000000000
+11600000045500000455000000322080070000000000000000000000000000000000000000000000
+1030000004550000045500000032208607000000000000000000000000000000950fffff00000010
+1030000004550000045500000032208907000000000000000000000000000000900fffff00000010
+1040000004550000045500000032208c070000000000000000000000000000008c4bf0c0000000ab
+1030000004560000045600000032209007000000000000000000000000000000950fffff00000010
+1030000004560000045600000032209307000000000000000000000000000000900fffff00000010
+10400000045600000456000000322096070000000000000000000000000000008c4bf0c0000000ab
+1160000004560000045600000032209a070000000000000000000000000000000000000000000000
+103000000457000004570000003220a007000000000000000000000000000000900fffff00000010
+104000000457000004570000003220a3070000000000000000000000000000008c4bf0c0000000ab
+116000000457000004570000003220a7070000000000000000000000000000000000000000000000
+103000000457000004570000003220ad07000000000000000000000000000000950fffff00000010
+104000000458000004580000003220b0070000000000000000000000000000008c4bf0c0000000ab
+116000000458000004580000003220b4070000000000000000000000000000000000000000000000
+103000000458000004580000003220ba07000000000000000000000000000000950fffff00000010
+103000000458000004580000003220bd07000000000000000000000000000000900fffff00000010
+106000000459000004590000003220c0070000000000000000000000000000008c4bf100000000ab
+104000000459000004590000003220c6070000000000000000000000000000008c4bf0c0000000b3
+103000000459000004590000003220ca070000000000000000000000000000008c4bf0c0000000b3
+103000000459000004590000003220cd070000000000000000000000000000008c4bf0c0000000ab
+10400000045a0000045a0000003220d0070000000000000000000000000000008c4bf0c0000000b3
+10300000045a0000045a0000003220d4070000000000000000000000000000008c4bf0c0000000b3
+10300000045a0000045a0000003220d7070000000000000000000000000000008c4bf0c0000000ab
+10600000045a0000045a0000003220da070000000000000000000000000000008c4bf100000000ab
+10300000045b0000045b0000003220e0070000000000000000000000000000008c4bf0c0000000b3
+10300000045b0000045b0000003220e3070000000000000000000000000000008c4bf0c0000000ab
+10600000045b0000045b0000003220e6070000000000000000000000000000008c4bf100000000ab
+10400000045b0000045b0000003220ec070000000000000000000000000000008c4bf0c0000000b3
+10300000045c0000045c0000003220f0070000000000000000000000000000008c4bf0c0000000ab
+10600000045c0000045c0000003220f3070000000000000000000000000000008c4bf100000000ab
+10400000045c0000045c0000003220f9070000000000000000000000000000008c4bf0c0000000b3
+10300000045c0000045c0000003220fd070000000000000000000000000000008c4bf0c0000000b3
+20000000045e0000045e000000000000000000000000000200000000000000000000000000000002
+14100000046000000460000000330000080000000000000000000000000000008a48003f00000000
+10100000046000000460000000330001080000000000000000000000000000008a8871ff00000000
+10200000046000000460000000330002080000000000000000000000000000008a4471ff00000000
+10200000046000000460000000330004080000000000000000000000000000008808000100000000
+10300000046000000460000000330006080000000000000000000000000000008804000100000000
+10300000046000000460000000330009080000000000000000000000000000008408017ffffffff8
+1860000004610000046000000033000c0800000000000000000000000000000084080fff00001000
+11400000046100000461000000330012080000000000000000000000000000000000000000000000
+11300000046100000461000000330016080000000000000000000000000000000000000000000000
+10500000046100000461000000330019080000000000000080c80fff0000000080880fff04030201
+1840000004620000046100000033001e080000000000000080c40fff0000000080840fff00000201
+1020000004620000046200000033002208000000000000000000000000000000950bffff00000010
+10300000046200000462000000330024080000000000000000000000000000009507ffff00000010
+1020000004620000046200000033002708000000000000000000000000000000908bf07f00000010
+11300000046200000462000000330029080000000000000000000000000000000000000000000000
+1140000004620000046200000033002c080000000000000000000000000000000000000000000000
+11200000046300000463000000330030080000000000000000000000000000000000000000000000
+11400000046300000463000000330032080000000000000000000000000000000000000000000000
+11600000046300000463000000330036080000000000000000000000000000000000000000000000
+1960000004640000046300000033003c080000000000000000000000000000000000000000000000
+11100000046400000464000000330042080000000000000000000000000000000000000000000000
+11100000046400000464000000330043080000000000000000000000000000000000000000000000
+10300000046400000464000000330044080000000000000000000000000000008800003f00000001
+102000000464000004640000003300470800000000000000000000000000000080810fff00000001
+10300000046400000464000000330049080000000000000000000000000000008601017ffffffff8
+1140000004640000046400000033004c080000000000000000000000000000000000000000000000
+11300000046500000465000000330050080000000000000000000000000000000000000000000000
+11300000046500000465000000330053080000000000000000000000000000000000000000000000
+11400000046500000465000000330056080000000000000000000000000000000000000000000000
+1160000004650000046500000033005a080000000000000000000000000000000000000000000000
+11700000046600000466000000330060080000000000000000000000000000000000000000000000
+11400000046600000466000000330067080000000000000000000000000000000000000000000000
+1040000004660000046600000033006b080000000000000000000000000000008b44000100000000
+1850000004670000046600000033006f080000000000000000000000000000008c04007f00000000
+11400000046700000467000000330074080000000000000000000000000000000000000000000000
+11400000046700000467000000330078080000000000000000000000000000000000000000000000
+1140000004670000046700000033007c080000000000000000000000000000000000000000000000
+16000000046a0000046a000000340000090000000000000000000000000000000000000000000000
+14200000046f0000046f0000003401000a0000000000000000000000000000008808000100000000
+12000000046f0000046f0000003401020a0000000000000000000000000000000000000000000000
+144000000473000004730000003410000b000000000000000000000000000000c108003f00000000
+104000000473000004730000003410040b000000000000000000000000000000c148207f00000000
+104000000473000004730000003410080b000000000000000000000000000000c108213f00000000
+1040000004730000047300000034100c0b000000000000000000000000000000c14860ff00000000
+104000000474000004740000003410100b000000000000000000000000000000c148103f00000000
+104000000474000004740000003410140b000000000000000000000000000000c10810ff00000000
+104000000474000004740000003410180b000000000000000000000000000000c14850bf00000000
+1040000004740000047400000034101c0b000000000000000000000000000000c10831ff00000000
+20000000047600000476000000000000000000000000000200000000000000000000000000000000
+142000000478000004780000003500000c000000000000000000000000000000840400c600000000
+103000000478000004780000003500020c000000000000000000000000000000840400c700000008
+104000000478000004780000003500050c0000000000000000000000000000008404014600000100
+104000000478000004780000003500090c00000000000000000000000000000084040fff00002000
+1030000004780000047800000035000d0c0000000000000000000000000000008404017ffffffffe
+102000000479000004790000003500100c000000000000000000000000000000840400ff00000000
+102000000479000004790000003500120c0000000000000000000000000000008704014700000000
+114000000479000004790000003500140c0000000000000000000000000000000000000000000000
+115000000479000004790000003500180c0000000000000000000000000000000000000000000000
+1030000004790000047900000035001d0c0000000000000080c40fff0000000080840fff00001234
+10600000047a0000047a0000003500200c0000000000000080c80fff0000000080880fff04030201
+10200000047a0000047a0000003500260c0000000000000000000000000000008804000100000000
+10300000047a0000047a0000003500280c0000000000000000000000000000008808000100000000
+10200000047a0000047a00000035002b0c0000000000000000000000000000009507ffff00000010
+10200000047a0000047a00000035002d0c0000000000000000000000000000009087f07f00000010
+19300000047b0000047a00000035002f0c0000000000000000000000000000000000000000000000
+10600000047b0000047b0000003500320c0000000000000086060fff0000100080860fff00001234
+11400000047b0000047b0000003500380c0000000000000000000000000000000000000000000000
+12000000047b0000047b00000035003c0c0000000000000000000000000000000000000000000000
+14400000047f0000047f0000003510000d000000000000000000000000000000c104003f00000000
+10400000047f0000047f0000003510040d000000000000000000000000000000c144207f00000000
+10400000047f0000047f0000003510080d000000000000000000000000000000c104213f00000000
+10400000047f0000047f00000035100c0d000000000000000000000000000000c14460ff00000000
+104000000480000004800000003510100d000000000000000000000000000000c144103f00000000
+104000000480000004800000003510140d000000000000000000000000000000c10410ff00000000
+104000000480000004800000003510180d000000000000000000000000000000c14450bf00000000
+1040000004800000048000000035101c0d000000000000000000000000000000c10431ff00000000
+20000000048200000482000000000000000000000000000200000000000000000000000000000001
+144000000484000004840000003600000e000000000000000000000000000000c108003f00000000
+104000000484000004840000003600040e000000000000000000000000000000c148207f00000000
+104000000484000004840000003600080e000000000000000000000000000000c108213f00000000
+1040000004840000048400000036000c0e000000000000000000000000000000c14860ff00000000
+104000000485000004850000003600100e000000000000000000000000000000c148103f00000000
+104000000485000004850000003600140e000000000000000000000000000000c10810ff00000000
+104000000485000004850000003600180e000000000000000000000000000000c14850bf00000000
+1040000004850000048500000036001c0e000000000000000000000000000000c10831ff00000000
+20000000048700000487000000000000000000000000000200000000000000000000000000000003
 00000000000000000000000000000000000000000000000000000000000000000000000000000000
diff --git a/tests/cases/forms.stim.hex b/tests/cases/forms.stim.hex
index ec15647..6162561 100644
--- a/tests/cases/forms.stim.hex
+++ b/tests/cases/forms.stim.hex
@@ -1097,6 +1097,26 @@
 10000000003210000000000000000000de7e0f66d46e0f66ca7e0f66c06e0f66
 10000000003210100000000000000000df6e0f66d57e0f66cb6e0f66c17e0f66
 5000000000000000000000000000000000000000000000000000000000000000
+1200000001ab01f00000000000000000ce4000500000000000008c43ffff00ab
+1200000001b301f000000000000000008e4000500000000000008c43ffff00b3
+2000000000322000000000000000000000000000000000000000000000000000
+1000000000322000000000000000000003ab0f00000100840ff010ebf01074f0
+100000000032201000000000000000001074f003ab0f00000100840ff010ebf0
+1000000000322020000000000000000010ebf01074f003ab0f00000100840ff0
+1000000000322030000000000000000000000100840ff010ebf01074f003ab0f
+10000000003220400000000000000000c3b30ff003b30ff0c3ab0ff003ab0ff0
+1000000000322050000000000000000003ab0ff0c3b30ff003b30ff0c3ab0ff0
+10000000003220600000000000000000c3ab0ff003ab0ff0c3b30ff003b30ff0
+1000000000322070000000000000000003b30ff0c3ab0ff003ab0ff0c3b30ff0
+100000000032208000000000000000000843ab0f10ebf21074f300000100e9f0
+1000000000322090000000000000000000000100e9f00843ab0f10ebf21074f3
+10000000003220a000000000000000001074f300000100e9f00843ab0f10ebf2
+10000000003220b0000000000000000010ebf21074f300000100e9f00843ab0f
+10000000003220c00000000000000000c3ab0fc3b30f0843b30f082444ab0ff0
+10000000003220d00000000000000000082444ab0ff0c3ab0fc3b30f0843b30f
+10000000003220e000000000000000000843b30f082444ab0ff0c3ab0fc3b30f
+10000000003220f00000000000000000c3b30f0843b30f082444ab0ff0c3ab0f
+5000000000000000000000000000000000000000000000000000000000000000
 1200000000000002000000000000000000000000000000000000000000000002
 2000000000330000000000000000000000000000000000000000000000000000
 100000000033000000000000000000001000058bf8458bc80166c80147664f40
diff --git a/tests/test_model.py b/tests/test_model.py
index cf90afb..1241511 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -170,6 +170,19 @@ class TemplateTest(unittest.TestCase):
             software, _, _ = look_up(self.table, decode(code(flagged)))
             self.assertTrue(software, flagged)
 
+    def test_lock_only_on_memory_form(self):
+        for text in ("f0 74 10", "f0 eb 10", "f0 0f 84 00 01 00 00", "f0 e9 00 01 00 00", "f0 01 c8"):
+            self.assertEqual(look_up(self.table, decode(code(text))), (True, 0, 0), text)
+        for text in ("74 10", "f3 74 10", "f2 eb 10", "f2 0f 84 00 01 00 00"):
+            self.assertFalse(look_up(self.table, decode(code(text)))[0], text)
+        _, _, selects = template_fields(template(Operation("bt", NONE, "rm", "reg"), forms="rm", repeat=True))
+        for text in ("f0 0f ab 03", "f0 0f ab 44 24 08", "0f ab 03", "0f ab c3"):
+            self.assertTrue(form_check(selects, decode(code(text))), text)
+        self.assertFalse(form_check(selects, decode(code("f0 0f ab c3"))))
+        cleared = selects & ~(1 << 30)
+        self.assertTrue(form_check(cleared, decode(code("0f ab 03"))))
+        self.assertFalse(form_check(cleared, decode(code("f0 0f ab 03"))))
+
     def test_review_forms_are_flagged(self):
         for text in ("f3 48 ab", "f2 0f 58 c1", "66 81 84 24 00 01 00 00 34 12"):
             self.assertTrue(look_up(self.table, decode(code(text)))[0], text)
@@ -291,6 +304,16 @@ class UnitTest(unittest.TestCase):
         self.assertEqual(output[3].flags & SOFTWARE, SOFTWARE)
         self.assertEqual(Unit(3).run([packet(BIST_START), Stimulus(END)])[0].payload & 0xFFFFFFFF, 0x80000FFF)
 
+    def test_flagged_lock_keeps_length_and_flags(self):
+        unit = loaded_unit()
+        records = [Stimulus(REDIRECT, address=0x6000), window(0x6000, code("f0 74 10 f0 0f 84 00 01 00 00 74 10")),
+                   Stimulus(END)]
+        items = instructions(unit.run(records))
+        self.assertEqual([(item.length, item.flags, item.payload) for item in items[:2]],
+                         [(3, FIRST | SOFTWARE, 0), (7, SOFTWARE, 0)])
+        self.assertEqual((items[2].length, items[2].flags), (2, 0))
+        self.assertNotEqual(items[2].payload, 0)
+
     def test_reset(self):
         unit = loaded_unit()
         records = [packet(MODE_WRITE, data=0), packet(BIST_START), Stimulus(RESET, count=1), packet(MODE_READ),

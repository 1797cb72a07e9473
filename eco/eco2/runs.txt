+test=registers +also=spill_flags
+test=directed +also=spill_race
+test=resets +also=spill_resets

+test=directed +also=flush
+test=stalls +also=flush_traffic
+test=registers +also=flush_close
+test=latency +also=flush_wait

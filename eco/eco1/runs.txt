+test=directed +also=flush
+test=stalls +also=flush_traffic

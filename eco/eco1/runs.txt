+test=directed +also=flush
+test=stalls +also=flush_traffic
+test=registers +also=flush_close
+test=latency +also=flush_wait
+test=init_acks +also=flush_init_acks
+test=close_register_reset +also=flush_close_register_reset

+test=directed +also=flush
+test=stalls +also=flush_traffic
+test=registers +also=flush_close
+test=latency +also=flush_wait
+test=resets +also=flush_init_acks
+test=review +also=flush_close_register_reset

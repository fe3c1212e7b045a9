+test=restart_irq
+test=restart_resets +verilator+rand+reset+2

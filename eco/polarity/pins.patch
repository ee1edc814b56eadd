diff --git a/flow/agnel_channel/pins.tcl b/flow/agnel_channel/pins.tcl
index 68c8f8a..e1e27aa 100644
--- a/flow/agnel_channel/pins.tcl
+++ b/flow/agnel_channel/pins.tcl
@@ -31,7 +31,7 @@ set receive [concat [port_list {clk_rx rst_rx_n rx_valid rx_data*}] $scan_pins(c
 set events [port_list {ev_valid ev_locked ev_pos* ev_err*}]
 set clock [port_list {clk_core rst_core_n}]
 set upper [concat \
-  [port_list {cfg_enable cfg_mode* cfg_restart cfg_clear cfg_upat_last* cfg_upat_anchor*}] \
+  [port_list {cfg_enable cfg_mode* cfg_restart cfg_clear cfg_invert cfg_upat_last* cfg_upat_anchor*}] \
   [port_list {scan_en test_mode}] $scan_pins(clk_core) \
   [port_list {acc_req acc_write acc_addr* acc_wdata* acc_ack acc_err acc_rdata*}]]
 

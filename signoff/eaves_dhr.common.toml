# eaves_dhr, the top level: modes, macros, crossings, structure and power
design = "design.json"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/eaves_dhr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eaves_dhr/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eaves_dhr/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/eaves_dhr/mbist.sdc"]

# Macros: the kernel SRAMs, and the four copies of the hardened partition
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
# own bench model, which can plant a stuck-at cell for the BIST run
model = ["tb/eaves_sram_model.sv"]

[[macro]]
name = "eaves_recon"
lef = "build/eaves_recon/abstract/eaves_recon.lef"
gds = "build/eaves_recon/final.gds"
lib = { slow = "build/eaves_recon/abstract/eaves_recon_slow.lib", typical = "build/eaves_recon/abstract/eaves_recon_typ.lib", fast = "build/eaves_recon/abstract/eaves_recon_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through the two-stage synchronizer u_core_reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift", "capture"]
reason = "scan mode takes the core reset straight from its port to every register, and the tester holds it steady around each capture"

# Reset notices. Each reset clears only its own domain's flops, and reaches
# the other side of a handshake as a notice flop, which that side takes
# through a two-stage synchronizer as a synchronous clear. Its acknowledge
# comes back the same way.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.u_fabric_notice.notice", "u_ahb_bridge.u_fabric_notice.acknowledge"]
reason = "fabric reset notice into the core's synchronizer u_notice_sync, and the core's acknowledge into the fabric's synchronizer u_acknowledge_sync, of the AHB handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.u_core_notice.notice", "u_ahb_bridge.u_core_notice.acknowledge"]
reason = "core reset notice into the fabric's synchronizer u_notice_sync, and the fabric's acknowledge into the core's synchronizer u_acknowledge_sync, of the AHB handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_tap_notice.notice", "u_tap.u_tap_notice.acknowledge"]
reason = "test reset notice into the core's synchronizer u_notice_sync, and the core's acknowledge into the TCK synchronizer u_acknowledge_sync, of the MBIST start and mismatch clear toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_core_notice.notice", "u_tap.u_core_notice.acknowledge"]
reason = "core reset notice into the TCK synchronizer u_notice_sync, and the TAP's acknowledge into the core's synchronizer u_acknowledge_sync, of the MBIST start and mismatch clear toggles"

# AHB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request_toggle", "u_ahb_bridge.acknowledge_toggle"]
reason = "request and acknowledge toggles of the AHB handshake, each into a two-stage synchronizer and one more register. Each is cleared synchronously by the other domain's reset notice."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.fabric_address*", "u_ahb_bridge.fabric_write*", "u_ahb_bridge.core_read_data*", "u_ahb_bridge.core_error"]
reason = "transfer and response words held while the toggle that announces them passes its synchronizer"

# Test port
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_toggle", "u_tap.scan_clear_toggle"]
reason = "MBIST start and mismatch clear requests, toggles into two-stage core synchronizers and one more register. Both are cleared synchronously by the core reset notice."

[[crossing]]
scheme = "static"
from = ["u_tap.scan_copy_select*", "u_tap.scan_compare_enable", "u_tap.scan_capture_ports"]
reason = "copy select, compare enable and port capture, written through the TAP only while the scan clock is stopped between patterns"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_controller.mbist_active", "u_mbist_controller.mbist_done", "u_mbist_controller.mbist_fail*", "u_scan_comparator.scan_mismatch*"]
reason = "MBIST and scan status, one two-stage TAP synchronizer a bit. The flags are sticky and are read once the run or the comparison has stopped."

# Partition outputs
[[crossing]]
scheme = "static"
from = ["u_recon*.phase_data[0]", "u_recon*.phase_data[16]"]
reason = "lowest bit of each phase. Six of the ten CORDIC angle steps are odd, so the bit is always 0, synthesis ties it low inside the partition, and the timing view gives these pins no clock."

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite signals that a single-word slave has no use for. Bit 1 of ahb_htrans alone tells a transfer from IDLE and BUSY."

# Scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, the top's two chains and the lockup latch between core and fabric flops are added after global placement, and the RTL ties scan_out[3:2] low."

[[allow]]
what = "latch"
names = ["scan_crossing_lockup*"]
reason = "The chain that passes from core to fabric flops does so through a lockup latch that is open while the core clock is low, so the fabric flop takes the core flop's bit across the skew between the two trees."

# Power. Six feed points a rail on the TopMetal2 straps, one over each
# partition, one over the strip and one over the arm, as the floorplan
# script places and reports them.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal2", 893.76, 457.56], ["TopMetal2", 2664.96, 457.56], ["TopMetal2", 893.76, 1257.56], ["TopMetal2", 2664.96, 1257.56], ["TopMetal2", 1776.00, 57.56], ["TopMetal2", 3799.68, 557.56]]
sources.VSS = [["TopMetal2", 893.76, 492.56], ["TopMetal2", 2664.96, 492.56], ["TopMetal2", 893.76, 1292.56], ["TopMetal2", 2664.96, 1292.56], ["TopMetal2", 1776.00, 92.56], ["TopMetal2", 3799.68, 592.56]]

# ----------------------------------------------------------------------------
# sampler.toml    Top-level sign-off configuration
# ----------------------------------------------------------------------------

include  = "signoff/sampler.limits.toml"
design   = "design.json"
patience = 8

# The routed lane's views by default. The early run of CI, which places no
# routed lane, points them at the placed lane's abstract with
# -D lane_views=build/topflow/lane.
[vars]
lane_views = "build/flow/sampler_lane/views"

# The top's final database is the last round of its ECO stage
[files]
synth = "build/topflow/sampler/1_synth.v"
odb   = "build/topflow/sampler/6_eco.odb"
gds   = "build/topflow/sampler/6_eco.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "sampler_lane"
lef  = "$lane_views/sampler_lane.lef"
gds  = "build/flow/sampler_lane/6_final.gds"
lib  = { slow = "$lane_views/sampler_lane_slow.lib", typical = "$lane_views/sampler_lane_typ.lib", fast = "$lane_views/sampler_lane_fast.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sampler.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sampler.sdc"]

# The test controls are held by case analysis in func mode and take half of
# the period there. The chain ports are used only in shift mode, where every
# port takes half of the 40 ns period, so in func mode they get a tenth of
# the period.
[[timing.port]]
name      = ["scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 4.8]

[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_ns  = [0.0, 1.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The SRAM Liberty states the read data limit as 6.4e-14 pF, a unit slip for
# 64 fF that no cell can meet. The SDC holds these pins to 64 fF.
[[timing.macro_pin]]
name   = ["*/A_DOUT*"]
reason = "SRAM Liberty gives max_capacitance 6.4e-14 pF, a unit slip for 64 fF"

# ============================================================================
# Unread inputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]"]
reason = "registers are 32 bits wide at word addresses, so neither the byte offset nor the transfer size is decoded (sampler interface, section 9.2)"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a transfer is taken on htrans[1] alone, so NONSEQ and SEQ, and IDLE and BUSY, are handled alike (sampler interface, section 9.2)"

[[allow]]
what   = "unread_input"
names  = ["tile_tlast"]
reason = "the tile's beat count comes from its header, so the last-beat marker is not needed"

[[allow]]
what   = "unread_input"
names  = ["luma_tuser", "ref_tuser"]
reason = "field starts follow from the block and line counts, which restart with the core reset"

# ============================================================================
# Crossings
# ============================================================================

# hreadyout must be high while hresetn is low, and a transfer may start in
# the first cycle after the release, before the synchronizer lets the slave
# go, so these three flops take the pin itself.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["*hreadyout*", "*pending_first*", "*pending_second*"]
modes  = ["func"]
reason = "asserted asynchronously; released unsynchronized, which is safe because the master drives IDLE during reset, so each flop takes its reset value again at the releasing edge (sampler interface, section 9.5)"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through a synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["request", "ahb_active", "acknowledge", "core_active", "core_armed", "core_seen"]
reason = "four-phase request and acknowledge levels and each side's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["access_address", "access_write", "access_data", "read_data"]
reason = "loaded only as the request rises, when the core is armed and idle, held while it is open, and read only after the synchronized request or acknowledge"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after the floorplan, and chains are stitched by location after global placement"

# ============================================================================
# Planted faults
# ============================================================================

[[fault]]
patch = "tests/faults/dispatcher_last_beat.patch"
fails = "bench:run/test=mixed_tiles"

[[fault]]
patch = "tests/faults/estimator_block_reset.patch"
fails = "bench:run/test=core_reset"

# ============================================================================
# Decks
# ============================================================================

# The top has over 10,000 cells, so the kit's extra rules are left out, as a
# release run leaves them out above that size. They took most of the whole
# run's time: DRC with them ran 17,700 s and 19,662 s on the top.
[decks]
extra_rules = false

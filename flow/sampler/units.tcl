# ----------------------------------------------------------------------------
# units.tcl    Top units and macro labels for the pictures
# ----------------------------------------------------------------------------

# Unit, colour and instance name patterns, first match wins
set picture_units {
  {"Reference band"              #17becf  {u_motion.u_band*}}
  {"Vector store"                #9467bd  {u_motion.u_vectors*}}
  {"Motion estimator"            #1f77b4  {u_motion*}}
  {"Tile dispatcher"             #ff7f0e  {u_dispatcher*}}
  {"Lane links and load strips"  #2ca02c  {g_link* g_strip*}}
  {"Reorder collector"           #d62728  {u_collector*}}
  {"Register slave"              #e377c2  {u_ahb_slave* u_registers*}}
  {"Port registers and resets"   #bcbd22  {u_tile_port* u_addr_port* u_core_reset* u_ahb_reset*}}
}

# Macro labels, numbered in name order where a label takes %d
set picture_macros {
  {u_lane*   "%s"}
  {*vector*  "vector %d"}
  {*         "reference %d"}
}

set picture_keepout "PLL keep-out"

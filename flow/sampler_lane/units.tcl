# ----------------------------------------------------------------------------
# units.tcl    Lane units and macro labels for the pictures
# ----------------------------------------------------------------------------

# Unit, colour and instance name patterns, in the order of the lane's RTL
set picture_units {
  {"Load queue"                  #1f77b4  {load_* g_queue* queue_*}}
  {"Windows and vector table"    #17becf  {g_slot*}}
  {"Request port and queue"      #bcbd22  {rq_* hold* request_*}}
  {"Gather issue and contexts"   #ff7f0e  {gather_* next_context* field_b_* param_* context_busy* ready_*}}
  {"Bank grant and banks"        #d62728  {bank_* write_* loaded_* released_* g_bank*}}
  {"Read return and alignment"   #9467bd  {tag_* offset_data* previous_word* aligned*}}
  {"Interpolator"                #2ca02c  {order_* engine_slot* multiply_* g_worker*}}
  {"Final sum and result"        #e377c2  {finish_* result_*}}
}

# Macro labels, numbered in name order where a label takes %d
set picture_macros {
  {*g_bank*  "bank %d"}
}

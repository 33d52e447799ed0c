# The flow writes its SDC afresh after each stage, and write_sdc leaves out
# the project's OCV derates. They are set again whenever a stage loads.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

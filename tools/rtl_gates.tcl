lassign $argv out
set rtl_files [lrange $argv 1 end]

set_thread_count 4

# LIBRARIES

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty views/droop_sensor_ss.lib

# REGISTERS

# Constant and equal registers stay under their RTL names and polarity, so that every one pairs with the
# reference. Only registers that nothing reads go.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN

read_rtl -top bpu {*}$rtl_files
synthesize -dump blast=$out -stop_after blast

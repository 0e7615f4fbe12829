yosys -import

set design $::env(DESIGN)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# READ
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty -lib -overwrite $lib
}

set slang_args [list --top $design --ignore-assertions]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Adders stay generic until ABC: the kit's full-adder map is slower at this size.
synth -top $design -flatten -noabc
opt_clean -purge

# Flops take the names of the registers they hold, so that timing reports can be read.
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}
setattr -set keep 1 t:ICG*

# FLOPS
set dont_use [list]
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dont_use
opt

# LOGIC
set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD)"
close $handle

set liberty [list]
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
abc -D $::env(ABC_DELAY) -constr $constraints {*}$liberty {*}$dont_use

# NETLIST CLEANUP
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
# OpenROAD reads no assign, so a port driven straight from another port gets a buffer.
insbuf -buf {*}$::env(PORT_BUFFER)

# REPORTS
tee -o $reports/synth_check.txt check -mapped
set stat_libs [list]
foreach lib $::env(SYNTH_CELL_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_OUT)

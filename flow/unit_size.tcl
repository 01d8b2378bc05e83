# Hierarchical synthesis of wrp for the size of each unit, run by make unit-size
yosys -import

set out $::env(WRP_UNIT_SIZE)

# Flow settings, as ORFS prints them
set platform [dict create]
set file [open $::env(WRP_PLATFORM_VARS)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^([A-Z_0-9]+): *(.*)$} $line -> name value] } {
    dict set platform $name [string trim $value]
  }
}
close $file
foreach name {LIB_FILES ADDITIONAL_LIBS LATCH_MAP_FILE SCRIPTS_DIR FLOW_HOME ABC_CLOCK_PERIOD_IN_PS ABC_DRIVER_CELL
              ABC_LOAD_IN_FF TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS} {
  if { ![dict exists $platform $name] || [dict get $platform $name] eq "" } {
    error "unit_size: $name is missing from $::env(WRP_PLATFORM_VARS)"
  }
}

set lib_args {}
foreach lib [dict get $platform LIB_FILES] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(WRP_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# Kit cells and macros
read_liberty -overwrite -setattr liberty_cell -lib {*}[dict get $platform LIB_FILES]
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses \
  {*}[dict get $platform LIB_FILES]

# RTL
foreach rtl $::env(WRP_RTL) {
  read_verilog -defer -sv $rtl
}
hierarchy -check -top wrp

# Generic synthesis without -flatten, so every module keeps its own cells
set kogge_stone [dict get $platform FLOW_HOME]/platforms/common/lcu_kogge_stone.v
synth -top wrp -run :fine -noabc -extra-map $kogge_stone
synth -top wrp -run fine: -noabc -extra-map $kogge_stone
chformal -remove
delete t:\$print
opt -purge

# Latches and flops
techmap -map [dict get $platform LATCH_MAP_FILE]
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Mapping with the flow's ABC script and constraints, module by module
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [dict get $platform ABC_DRIVER_CELL]"
puts $file "set_load [dict get $platform ABC_LOAD_IN_FF]"
close $file
abc -script [dict get $platform SCRIPTS_DIR]/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D [dict get $platform ABC_CLOCK_PERIOD_IN_PS]

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[dict get $platform TIEHI_CELL_AND_PORT] \
  -locell {*}[dict get $platform TIELO_CELL_AND_PORT]
insbuf -buf {*}[dict get $platform MIN_BUF_CELL_AND_PORTS]
check -assert -mapped

# Top module alone, for the names and modules of its instances
select wrp
write_json -selected $out/top.json
select -clear

# Standard cells only, so that each module's area leaves out the macros
set cell_lib_args {}
foreach lib [dict get $platform LIB_FILES] {
  if { $lib ni [dict get $platform ADDITIONAL_LIBS] } {
    lappend cell_lib_args -liberty $lib
  }
}
tee -q -o $out/stat.txt stat {*}$cell_lib_args

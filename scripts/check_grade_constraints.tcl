# ============================================================================
# check_grade_constraints.tcl   One SDC of the speed grade on a database
# ============================================================================

proc stop {message} {
  puts "GRADE FAIL: $message"
  exit 1
}

foreach name {ODB SDC GRADE_PERIOD_PS CORE_CLK_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set database [file normalize $::env(ODB)]
set sdc_file $::env(SDC)
set given $::env(CORE_CLK_PERIOD_PS)

# The SDC sources its neighbours by relative path.
cd [file dirname [file normalize [info script]]]/..
foreach file [list $database $sdc_file] {
  if {![file isfile $file]} {
    stop "$file does not exist"
  }
}

# Liberty at TT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsearch -all -inline -not [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*] *250407*]
    if {[llength $found] != 1} {
      stop "[llength $found] Liberty files for $group $vt at TT in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}

# Constraints
# The shell reads the lines between the two markers, where any STA warning
# fails the check.
puts "GRADE sdc begin $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  puts "GRADE sdc end"
  stop "cannot read $sdc_file: $message"
}
puts "GRADE sdc end"

# core_clk period
if {[get_clocks -quiet core_clk] eq ""} {
  stop "no core_clk in $sdc_file"
}
set period [format %.1f [get_property [get_clocks core_clk] period]]
if {abs($period - $::env(GRADE_PERIOD_PS)) > 0.05} {
  stop "core_clk period $period ps in $sdc_file with CORE_CLK_PERIOD_PS=$given, the grade's is $::env(GRADE_PERIOD_PS) ps"
}
puts "GRADE core_clk period $period ps in $sdc_file"
exit 0

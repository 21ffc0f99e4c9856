# Lower clip test of the estimator's sample scaling, with bit 5 of the shifted sample inverted
# The limit -2048 is a multiple of 64, and inverting bit 5 moves a value by 32 inside its own
# block of 64, so the value never crosses the limit. Each of the two scalings that write
# sample_re is changed alone in a copy of the unit, which must equal the unit. SPOIL inverts
# bit 11 instead, which moves values across the limit and must fail.
set bit 5
if {[info exists ::env(SPOIL)]} {
  set bit 11
}

set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set gate_file $::env(RTL_DIR)/jdet_clock_gate.sv
set unit_file $::env(RTL_DIR)/jdet_estimator.sv
set handle [open $unit_file]
set source [read $handle]
close $handle

# Replace exactly one piece of text, and stop when it is not there exactly once
proc replace_once {text old new} {
  set first [string first $old $text]
  if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    error "expected exactly one '$old' in the estimator"
  }
  return [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
}

# The clock gate cells are left out. Both copies clock the same flops alike, and the proof
# compares their next states.
proc read_unit {file name} {
  yosys read_liberty -lib $::liberty
  yosys read_slang $::gate_file $file --top jdet_estimator
  yosys proc
  yosys memory
  yosys flatten
  yosys async2sync
  yosys delete t:sky130_fd_sc_hd__*
  yosys rename jdet_estimator $name
}

# A copy of scale() with the compare's operand changed
if {![regexp {\n  function automatic logic \[11:0\] scale\(.*?\n  endfunction\n} $source original]} {
  error "scale() not found in the estimator"
}
set flipped [replace_once $original "scale(" "scale_flipped("]
set flipped [replace_once $flipped "shifted < -24'sd2048" "(shifted ^ 24'sd[expr {1 << $bit}]) < -24'sd2048"]

set calls {
  "sample_re <= scale({capture[7:0], prior[31:16]}, in_shift);"
  "sample_re <= scale(prior[23:0], in_shift);"
}

set copy_file [file join /tmp jdet_estimator_clip_[pid].sv]

foreach call $calls {
  set mutated [replace_once $source $original "$original$flipped"]
  set mutated [replace_once $mutated $call [string map {scale( scale_flipped(} $call]]
  set handle [open $copy_file w]
  puts -nonewline $handle $mutated
  close $handle

  yosys design -reset
  read_unit $unit_file gold
  yosys design -stash gold
  read_unit $copy_file gate
  file delete $copy_file
  yosys design -copy-from gold -as gold gold

  yosys equiv_make gold gate equiv
  yosys hierarchy -top equiv
  yosys equiv_simple
  yosys equiv_induct
  yosys equiv_status -assert
  puts "estimator clip: equal with bit $bit inverted in '$call'"
}

# Steps that the proofs share

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Replace exactly one piece of text, and stop when it is not there exactly once
proc replace_once {text old new} {
  set first [string first $old $text]
  if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    error "expected exactly one '$old' in the copy"
  }
  return [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
}

# The wrapper's assertions as an AIGER file, and ABC's PDR on it; returns ABC's output
proc run_pdr {work limit} {
  yosys techmap
  yosys opt -fast -keepdc
  yosys dffunmap
  yosys aigmap
  yosys opt_clean -purge
  yosys write_aiger -zinit -I -B $work/proof.aig
  set options [expr {$limit > 0 ? "-T $limit" : ""}]
  set result [exec yosys-abc -c "read_aiger $work/proof.aig; print_stats; fold; strash; pdr $options" 2>@1]
  file delete -force $work
  return $result
}

# Proof of the assertions in an edited copy of one module: the copy is read alone, its outputs
# are dropped to leave only the cone of the assertions, undriven signals become free inputs, and
# PDR must prove it. $label names the proof in its messages, $failure says what a counterexample
# shows.
proc prove_module_copy {label module copy failure} {
  set work /tmp/[string map {" " _} $label]_[pid]
  file mkdir $work
  write_text $work/$module.sv $copy
  yosys read_slang --no-implicit-memories $work/$module.sv --top $module
  file delete $work/$module.sv
  yosys proc
  yosys flatten
  yosys delete -output
  yosys opt_clean
  yosys clk2fflogic
  yosys setundef -undriven -anyseq
  yosys opt -fast -keepdc
  set result [run_pdr $work 600]
  puts "$label: [lindex [split [string trim $result] \n] end]"
  if {[regexp {was asserted in frame (\d+)} $result -> frame]} {
    error "$label: $failure, in frame $frame"
  }
  if {![regexp {Property proved} $result]} {
    error "$label: the proof did not finish"
  }
}

# LIBRARIES OF A HOLD VIEW
# write_timing_model in this OpenROAD writes one table for each clock-to-output arc, and fills it from the
# late analysis. Within one corner the late analysis differs from the early one by the Liberty pins'
# capacitance ranges: ASAP7's cells give each input a rise_capacitance_range and a fall_capacitance_range
# about 20% wide, and the early analysis loads every net with the lower end. At FF that put the partition's
# clock-to-output arcs 11 to 17 ps after the earliest arrival at its outputs (vrd_data[12]: 200.7 ps early,
# 211.7 ps late, 212.8 ps in the view), so a top timed on that view read hold on the paths out of the
# partition up to 17 ps better than flat timing did.
# The FF view serves hold. Its session reads copies of the cell libraries whose capacitance ranges end at
# their lower value, so that the late analysis equals the early one and the view carries the early arrivals.
# Setup at FF, which that view then reads a few percent short, is not a binding check (setup is judged
# at SS).

# Writes a copy of each Liberty file into folder, both ends of every capacitance range set to its lower
# value, and returns the copies' paths. Files without a range are returned as they are.
proc vl_early_capacitance_libraries { files folder } {
  file mkdir $folder
  set copies {}
  set ranges 0
  foreach path $files {
    if { [string match *.gz $path] } {
      set stream [open $path rb]
      set text [encoding convertfrom utf-8 [zlib gunzip [read $stream]]]
    } else {
      set stream [open $path r]
      set text [read $stream]
    }
    close $stream
    set count [regsub -all {(\m(?:rise|fall)_capacitance_range\s*\(\s*)([-0-9.eE+]+)(\s*,\s*)[-0-9.eE+]+(\s*\))} \
      $text {\1\2\3\2\4} text]
    if { $count == 0 } {
      lappend copies $path
      continue
    }
    incr ranges $count
    set copy [file join $folder [regsub {\.gz$} [file tail $path] {}]]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    lappend copies $copy
  }
  if { $ranges == 0 } {
    utl::error FLW 70 "no capacitance range in the libraries of the hold view"
  }
  utl::info FLW 71 "hold view: $ranges capacitance ranges set to their lower end in [llength $files] libraries"
  return $copies
}

# INPUT TRANSITION AT A PARTITION'S PINS
# A view's setup and hold checks at its data inputs are scalars, found with an ideal transition at the
# input, while the delay of the first cell inside (often a hold buffer at the pin) grows with the transition
# that the parent delivers. On run signoff-4 the top drove tbl_mask[1] of partition 3 through a long wire
# with a 372 ps transition at the pin; the top's sign-off read that path on the view at +73.6 ps of setup
# at SS, and flat timing at -58.9 ps. The top's flow therefore reads copies of the partition's views whose
# data inputs carry a max_transition, so that its repairs keep the transition at those pins within it, where
# the first cell's delay stays within about 15 ps of the ideal one (HB4xp67 at SS into 5.7 fF: 146.3 ps at
# 0 ps, 160.6 ps at 50 ps, 170.9 ps at 80 ps). The hand-off views and sign-off keep the views as written, and
# flat timing judges the paths. The clock pin and the quasi-static scan enable are left out.
proc vl_limit_input_transition { path limit_ps { exempt { clk scan_en } } } {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  set out {}
  set count 0
  set start 0
  set pattern {pin\("([^"]+)"\) \{\n(\s*)direction : input;\n}
  while { [regexp -start $start -indices $pattern $text whole name indent] } {
    lassign $whole first last
    append out [string range $text $start $last]
    set pin [string range $text {*}$name]
    if { [lsearch -exact $exempt [regsub {\[\d+\]$} $pin {}]] < 0 } {
      append out "[string range $text {*}$indent]max_transition : $limit_ps;\n"
      incr count
    }
    set start [expr { $last + 1 }]
  }
  append out [string range $text $start end]
  if { $count == 0 } {
    utl::error FLW 72 "no data input in $path"
  }
  set stream [open $path w]
  puts -nonewline $stream $out
  close $stream
  utl::info FLW 73 "[file tail $path]: max_transition $limit_ps ps on $count data inputs"
}

# PARTITION BLACK BOX
# The front end gives each urpf_lookup instance the parameters of the partition's RTL, which the timing
# tools' netlist reader can't take. The hardened partition has no parameters, so they are removed.
set cells [tee -q -s result.string dump t:urpf_lookup]
set names {}
foreach { match name } [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $cells] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:urpf_lookup
}

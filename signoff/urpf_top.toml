include = "signoff/urpf_top.limits.toml"
design = "designs/urpf_top.json"
# The top is read flat with its four partitions, about 100,000 cells, so every tool gets three times its time
patience = 3

[files]
synth = "build/urpf_top/results/asap7/urpf_top/base/1_2_yosys.v"
odb = "$top_odb"
gds = "build/urpf_top/results/asap7/urpf_top/base/6_final.gds"

# The final database and the partition's hand-off views. Before routing, a run names the placed database
# and the views that the top flow wrote of the placed partition instead (make early-top).
[vars]
top_odb = "build/urpf_top/results/asap7/urpf_top/base/6_final.odb"
partition_lef = "build/urpf_lookup/views/urpf_lookup.lef"
partition_gds = "build/urpf_lookup/results/asap7/urpf_lookup/base/6_final.gds"
partition_slow = "build/urpf_lookup/views/urpf_lookup_SS.lib"
partition_typical = "build/urpf_lookup/views/urpf_lookup_TT.lib"
partition_fast = "build/urpf_lookup/views/urpf_lookup_FF.lib"


# SUPPLY FEED
# The chip's bumps over the block are 16 um pads on a 43.2 um by 37.69 um array, VDD and VSS alternating
# like a checkerboard, each centred on an M9 strap of its own rail. A pad covers three straps of its rail
# at the M9 pitch of 7.2 um, and feeds each at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 19.48, 12.85], ["M9", 19.48, 18.85], ["M9", 19.48, 24.85], ["M9", 26.68, 12.85], ["M9", 26.68, 18.85], ["M9", 26.68, 24.85],
  ["M9", 33.88, 12.85], ["M9", 33.88, 18.85], ["M9", 33.88, 24.85], ["M9", 19.48, 88.23], ["M9", 19.48, 94.23], ["M9", 19.48, 100.23],
  ["M9", 26.68, 88.23], ["M9", 26.68, 94.23], ["M9", 26.68, 100.23], ["M9", 33.88, 88.23], ["M9", 33.88, 94.23], ["M9", 33.88, 100.23],
  ["M9", 19.48, 163.61], ["M9", 19.48, 169.61], ["M9", 19.48, 175.61], ["M9", 26.68, 163.61], ["M9", 26.68, 169.61], ["M9", 26.68, 175.61],
  ["M9", 33.88, 163.61], ["M9", 33.88, 169.61], ["M9", 33.88, 175.61], ["M9", 62.68, 50.54], ["M9", 62.68, 56.54], ["M9", 62.68, 62.54],
  ["M9", 69.88, 50.54], ["M9", 69.88, 56.54], ["M9", 69.88, 62.54], ["M9", 77.08, 50.54], ["M9", 77.08, 56.54], ["M9", 77.08, 62.54],
  ["M9", 62.68, 125.92], ["M9", 62.68, 131.92], ["M9", 62.68, 137.92], ["M9", 69.88, 125.92], ["M9", 69.88, 131.92], ["M9", 69.88, 137.92],
  ["M9", 77.08, 125.92], ["M9", 77.08, 131.92], ["M9", 77.08, 137.92], ["M9", 105.88, 12.85], ["M9", 105.88, 18.85], ["M9", 105.88, 24.85],
  ["M9", 113.08, 12.85], ["M9", 113.08, 18.85], ["M9", 113.08, 24.85], ["M9", 120.28, 12.85], ["M9", 120.28, 18.85], ["M9", 120.28, 24.85],
  ["M9", 105.88, 88.23], ["M9", 105.88, 94.23], ["M9", 105.88, 100.23], ["M9", 113.08, 88.23], ["M9", 113.08, 94.23], ["M9", 113.08, 100.23],
  ["M9", 120.28, 88.23], ["M9", 120.28, 94.23], ["M9", 120.28, 100.23], ["M9", 105.88, 163.61], ["M9", 105.88, 169.61], ["M9", 105.88, 175.61],
  ["M9", 113.08, 163.61], ["M9", 113.08, 169.61], ["M9", 113.08, 175.61], ["M9", 120.28, 163.61], ["M9", 120.28, 169.61], ["M9", 120.28, 175.61],
  ["M9", 149.08, 50.54], ["M9", 149.08, 56.54], ["M9", 149.08, 62.54], ["M9", 156.28, 50.54], ["M9", 156.28, 56.54], ["M9", 156.28, 62.54],
  ["M9", 163.48, 50.54], ["M9", 163.48, 56.54], ["M9", 163.48, 62.54], ["M9", 149.08, 125.92], ["M9", 149.08, 131.92], ["M9", 149.08, 137.92],
  ["M9", 156.28, 125.92], ["M9", 156.28, 131.92], ["M9", 156.28, 137.92], ["M9", 163.48, 125.92], ["M9", 163.48, 131.92], ["M9", 163.48, 137.92],
  ["M9", 192.28, 12.85], ["M9", 192.28, 18.85], ["M9", 192.28, 24.85], ["M9", 199.48, 12.85], ["M9", 199.48, 18.85], ["M9", 199.48, 24.85],
  ["M9", 206.68, 12.85], ["M9", 206.68, 18.85], ["M9", 206.68, 24.85], ["M9", 192.28, 88.23], ["M9", 192.28, 94.23], ["M9", 192.28, 100.23],
  ["M9", 199.48, 88.23], ["M9", 199.48, 94.23], ["M9", 199.48, 100.23], ["M9", 206.68, 88.23], ["M9", 206.68, 94.23], ["M9", 206.68, 100.23],
  ["M9", 192.28, 163.61], ["M9", 192.28, 169.61], ["M9", 192.28, 175.61], ["M9", 199.48, 163.61], ["M9", 199.48, 169.61], ["M9", 199.48, 175.61],
  ["M9", 206.68, 163.61], ["M9", 206.68, 169.61], ["M9", 206.68, 175.61], ["M9", 235.48, 50.54], ["M9", 235.48, 56.54], ["M9", 235.48, 62.54],
  ["M9", 242.68, 50.54], ["M9", 242.68, 56.54], ["M9", 242.68, 62.54], ["M9", 249.88, 50.54], ["M9", 249.88, 56.54], ["M9", 249.88, 62.54],
  ["M9", 235.48, 125.92], ["M9", 235.48, 131.92], ["M9", 235.48, 137.92], ["M9", 242.68, 125.92], ["M9", 242.68, 131.92], ["M9", 242.68, 137.92],
  ["M9", 249.88, 125.92], ["M9", 249.88, 131.92], ["M9", 249.88, 137.92], ["M9", 278.68, 12.85], ["M9", 278.68, 18.85], ["M9", 278.68, 24.85],
  ["M9", 285.88, 12.85], ["M9", 285.88, 18.85], ["M9", 285.88, 24.85], ["M9", 293.08, 12.85], ["M9", 293.08, 18.85], ["M9", 293.08, 24.85],
  ["M9", 278.68, 88.23], ["M9", 278.68, 94.23], ["M9", 278.68, 100.23], ["M9", 285.88, 88.23], ["M9", 285.88, 94.23], ["M9", 285.88, 100.23],
  ["M9", 293.08, 88.23], ["M9", 293.08, 94.23], ["M9", 293.08, 100.23], ["M9", 278.68, 163.61], ["M9", 278.68, 169.61], ["M9", 278.68, 175.61],
  ["M9", 285.88, 163.61], ["M9", 285.88, 169.61], ["M9", 285.88, 175.61], ["M9", 293.08, 163.61], ["M9", 293.08, 169.61], ["M9", 293.08, 175.61],
  ["M9", 321.88, 50.54], ["M9", 321.88, 56.54], ["M9", 321.88, 62.54], ["M9", 329.08, 50.54], ["M9", 329.08, 56.54], ["M9", 329.08, 62.54],
  ["M9", 336.28, 50.54], ["M9", 336.28, 56.54], ["M9", 336.28, 62.54], ["M9", 321.88, 125.92], ["M9", 321.88, 131.92], ["M9", 321.88, 137.92],
  ["M9", 329.08, 125.92], ["M9", 329.08, 131.92], ["M9", 329.08, 137.92], ["M9", 336.28, 125.92], ["M9", 336.28, 131.92], ["M9", 336.28, 137.92],
  ["M9", 365.08, 12.85], ["M9", 365.08, 18.85], ["M9", 365.08, 24.85], ["M9", 372.28, 12.85], ["M9", 372.28, 18.85], ["M9", 372.28, 24.85],
  ["M9", 379.48, 12.85], ["M9", 379.48, 18.85], ["M9", 379.48, 24.85], ["M9", 365.08, 88.23], ["M9", 365.08, 94.23], ["M9", 365.08, 100.23],
  ["M9", 372.28, 88.23], ["M9", 372.28, 94.23], ["M9", 372.28, 100.23], ["M9", 379.48, 88.23], ["M9", 379.48, 94.23], ["M9", 379.48, 100.23],
  ["M9", 365.08, 163.61], ["M9", 365.08, 169.61], ["M9", 365.08, 175.61], ["M9", 372.28, 163.61], ["M9", 372.28, 169.61], ["M9", 372.28, 175.61],
  ["M9", 379.48, 163.61], ["M9", 379.48, 169.61], ["M9", 379.48, 175.61], ["M9", 408.28, 50.54], ["M9", 408.28, 56.54], ["M9", 408.28, 62.54],
  ["M9", 415.48, 50.54], ["M9", 415.48, 56.54], ["M9", 415.48, 62.54], ["M9", 422.68, 50.54], ["M9", 422.68, 56.54], ["M9", 422.68, 62.54],
  ["M9", 408.28, 125.92], ["M9", 408.28, 131.92], ["M9", 408.28, 137.92], ["M9", 415.48, 125.92], ["M9", 415.48, 131.92], ["M9", 415.48, 137.92],
  ["M9", 422.68, 125.92], ["M9", 422.68, 131.92], ["M9", 422.68, 137.92], ["M9", 451.48, 12.85], ["M9", 451.48, 18.85], ["M9", 451.48, 24.85],
  ["M9", 458.68, 12.85], ["M9", 458.68, 18.85], ["M9", 458.68, 24.85], ["M9", 465.88, 12.85], ["M9", 465.88, 18.85], ["M9", 465.88, 24.85],
  ["M9", 451.48, 88.23], ["M9", 451.48, 94.23], ["M9", 451.48, 100.23], ["M9", 458.68, 88.23], ["M9", 458.68, 94.23], ["M9", 458.68, 100.23],
  ["M9", 465.88, 88.23], ["M9", 465.88, 94.23], ["M9", 465.88, 100.23], ["M9", 451.48, 163.61], ["M9", 451.48, 169.61], ["M9", 451.48, 175.61],
  ["M9", 458.68, 163.61], ["M9", 458.68, 169.61], ["M9", 458.68, 175.61], ["M9", 465.88, 163.61], ["M9", 465.88, 169.61], ["M9", 465.88, 175.61],
  ["M9", 494.68, 50.54], ["M9", 494.68, 56.54], ["M9", 494.68, 62.54], ["M9", 501.88, 50.54], ["M9", 501.88, 56.54], ["M9", 501.88, 62.54],
  ["M9", 509.08, 50.54], ["M9", 509.08, 56.54], ["M9", 509.08, 62.54], ["M9", 494.68, 125.92], ["M9", 494.68, 131.92], ["M9", 494.68, 137.92],
  ["M9", 501.88, 125.92], ["M9", 501.88, 131.92], ["M9", 501.88, 137.92], ["M9", 509.08, 125.92], ["M9", 509.08, 131.92], ["M9", 509.08, 137.92],
  ["M9", 537.88, 12.85], ["M9", 537.88, 18.85], ["M9", 537.88, 24.85], ["M9", 545.08, 12.85], ["M9", 545.08, 18.85], ["M9", 545.08, 24.85],
  ["M9", 552.28, 12.85], ["M9", 552.28, 18.85], ["M9", 552.28, 24.85], ["M9", 537.88, 88.23], ["M9", 537.88, 94.23], ["M9", 537.88, 100.23],
  ["M9", 545.08, 88.23], ["M9", 545.08, 94.23], ["M9", 545.08, 100.23], ["M9", 552.28, 88.23], ["M9", 552.28, 94.23], ["M9", 552.28, 100.23],
  ["M9", 537.88, 163.61], ["M9", 537.88, 169.61], ["M9", 537.88, 175.61], ["M9", 545.08, 163.61], ["M9", 545.08, 169.61], ["M9", 545.08, 175.61],
  ["M9", 552.28, 163.61], ["M9", 552.28, 169.61], ["M9", 552.28, 175.61],
]
sources.VSS = [
  ["M9", 17.48, 50.54], ["M9", 17.48, 56.54], ["M9", 17.48, 62.54], ["M9", 24.68, 50.54], ["M9", 24.68, 56.54], ["M9", 24.68, 62.54],
  ["M9", 31.88, 50.54], ["M9", 31.88, 56.54], ["M9", 31.88, 62.54], ["M9", 17.48, 125.92], ["M9", 17.48, 131.92], ["M9", 17.48, 137.92],
  ["M9", 24.68, 125.92], ["M9", 24.68, 131.92], ["M9", 24.68, 137.92], ["M9", 31.88, 125.92], ["M9", 31.88, 131.92], ["M9", 31.88, 137.92],
  ["M9", 60.68, 12.85], ["M9", 60.68, 18.85], ["M9", 60.68, 24.85], ["M9", 67.88, 12.85], ["M9", 67.88, 18.85], ["M9", 67.88, 24.85],
  ["M9", 75.08, 12.85], ["M9", 75.08, 18.85], ["M9", 75.08, 24.85], ["M9", 60.68, 88.23], ["M9", 60.68, 94.23], ["M9", 60.68, 100.23],
  ["M9", 67.88, 88.23], ["M9", 67.88, 94.23], ["M9", 67.88, 100.23], ["M9", 75.08, 88.23], ["M9", 75.08, 94.23], ["M9", 75.08, 100.23],
  ["M9", 60.68, 163.61], ["M9", 60.68, 169.61], ["M9", 60.68, 175.61], ["M9", 67.88, 163.61], ["M9", 67.88, 169.61], ["M9", 67.88, 175.61],
  ["M9", 75.08, 163.61], ["M9", 75.08, 169.61], ["M9", 75.08, 175.61], ["M9", 103.88, 50.54], ["M9", 103.88, 56.54], ["M9", 103.88, 62.54],
  ["M9", 111.08, 50.54], ["M9", 111.08, 56.54], ["M9", 111.08, 62.54], ["M9", 118.28, 50.54], ["M9", 118.28, 56.54], ["M9", 118.28, 62.54],
  ["M9", 103.88, 125.92], ["M9", 103.88, 131.92], ["M9", 103.88, 137.92], ["M9", 111.08, 125.92], ["M9", 111.08, 131.92], ["M9", 111.08, 137.92],
  ["M9", 118.28, 125.92], ["M9", 118.28, 131.92], ["M9", 118.28, 137.92], ["M9", 147.08, 12.85], ["M9", 147.08, 18.85], ["M9", 147.08, 24.85],
  ["M9", 154.28, 12.85], ["M9", 154.28, 18.85], ["M9", 154.28, 24.85], ["M9", 161.48, 12.85], ["M9", 161.48, 18.85], ["M9", 161.48, 24.85],
  ["M9", 147.08, 88.23], ["M9", 147.08, 94.23], ["M9", 147.08, 100.23], ["M9", 154.28, 88.23], ["M9", 154.28, 94.23], ["M9", 154.28, 100.23],
  ["M9", 161.48, 88.23], ["M9", 161.48, 94.23], ["M9", 161.48, 100.23], ["M9", 147.08, 163.61], ["M9", 147.08, 169.61], ["M9", 147.08, 175.61],
  ["M9", 154.28, 163.61], ["M9", 154.28, 169.61], ["M9", 154.28, 175.61], ["M9", 161.48, 163.61], ["M9", 161.48, 169.61], ["M9", 161.48, 175.61],
  ["M9", 190.28, 50.54], ["M9", 190.28, 56.54], ["M9", 190.28, 62.54], ["M9", 197.48, 50.54], ["M9", 197.48, 56.54], ["M9", 197.48, 62.54],
  ["M9", 204.68, 50.54], ["M9", 204.68, 56.54], ["M9", 204.68, 62.54], ["M9", 190.28, 125.92], ["M9", 190.28, 131.92], ["M9", 190.28, 137.92],
  ["M9", 197.48, 125.92], ["M9", 197.48, 131.92], ["M9", 197.48, 137.92], ["M9", 204.68, 125.92], ["M9", 204.68, 131.92], ["M9", 204.68, 137.92],
  ["M9", 233.48, 12.85], ["M9", 233.48, 18.85], ["M9", 233.48, 24.85], ["M9", 240.68, 12.85], ["M9", 240.68, 18.85], ["M9", 240.68, 24.85],
  ["M9", 247.88, 12.85], ["M9", 247.88, 18.85], ["M9", 247.88, 24.85], ["M9", 233.48, 88.23], ["M9", 233.48, 94.23], ["M9", 233.48, 100.23],
  ["M9", 240.68, 88.23], ["M9", 240.68, 94.23], ["M9", 240.68, 100.23], ["M9", 247.88, 88.23], ["M9", 247.88, 94.23], ["M9", 247.88, 100.23],
  ["M9", 233.48, 163.61], ["M9", 233.48, 169.61], ["M9", 233.48, 175.61], ["M9", 240.68, 163.61], ["M9", 240.68, 169.61], ["M9", 240.68, 175.61],
  ["M9", 247.88, 163.61], ["M9", 247.88, 169.61], ["M9", 247.88, 175.61], ["M9", 276.68, 50.54], ["M9", 276.68, 56.54], ["M9", 276.68, 62.54],
  ["M9", 283.88, 50.54], ["M9", 283.88, 56.54], ["M9", 283.88, 62.54], ["M9", 291.08, 50.54], ["M9", 291.08, 56.54], ["M9", 291.08, 62.54],
  ["M9", 276.68, 125.92], ["M9", 276.68, 131.92], ["M9", 276.68, 137.92], ["M9", 283.88, 125.92], ["M9", 283.88, 131.92], ["M9", 283.88, 137.92],
  ["M9", 291.08, 125.92], ["M9", 291.08, 131.92], ["M9", 291.08, 137.92], ["M9", 319.88, 12.85], ["M9", 319.88, 18.85], ["M9", 319.88, 24.85],
  ["M9", 327.08, 12.85], ["M9", 327.08, 18.85], ["M9", 327.08, 24.85], ["M9", 334.28, 12.85], ["M9", 334.28, 18.85], ["M9", 334.28, 24.85],
  ["M9", 319.88, 88.23], ["M9", 319.88, 94.23], ["M9", 319.88, 100.23], ["M9", 327.08, 88.23], ["M9", 327.08, 94.23], ["M9", 327.08, 100.23],
  ["M9", 334.28, 88.23], ["M9", 334.28, 94.23], ["M9", 334.28, 100.23], ["M9", 319.88, 163.61], ["M9", 319.88, 169.61], ["M9", 319.88, 175.61],
  ["M9", 327.08, 163.61], ["M9", 327.08, 169.61], ["M9", 327.08, 175.61], ["M9", 334.28, 163.61], ["M9", 334.28, 169.61], ["M9", 334.28, 175.61],
  ["M9", 363.08, 50.54], ["M9", 363.08, 56.54], ["M9", 363.08, 62.54], ["M9", 370.28, 50.54], ["M9", 370.28, 56.54], ["M9", 370.28, 62.54],
  ["M9", 377.48, 50.54], ["M9", 377.48, 56.54], ["M9", 377.48, 62.54], ["M9", 363.08, 125.92], ["M9", 363.08, 131.92], ["M9", 363.08, 137.92],
  ["M9", 370.28, 125.92], ["M9", 370.28, 131.92], ["M9", 370.28, 137.92], ["M9", 377.48, 125.92], ["M9", 377.48, 131.92], ["M9", 377.48, 137.92],
  ["M9", 406.28, 12.85], ["M9", 406.28, 18.85], ["M9", 406.28, 24.85], ["M9", 413.48, 12.85], ["M9", 413.48, 18.85], ["M9", 413.48, 24.85],
  ["M9", 420.68, 12.85], ["M9", 420.68, 18.85], ["M9", 420.68, 24.85], ["M9", 406.28, 88.23], ["M9", 406.28, 94.23], ["M9", 406.28, 100.23],
  ["M9", 413.48, 88.23], ["M9", 413.48, 94.23], ["M9", 413.48, 100.23], ["M9", 420.68, 88.23], ["M9", 420.68, 94.23], ["M9", 420.68, 100.23],
  ["M9", 406.28, 163.61], ["M9", 406.28, 169.61], ["M9", 406.28, 175.61], ["M9", 413.48, 163.61], ["M9", 413.48, 169.61], ["M9", 413.48, 175.61],
  ["M9", 420.68, 163.61], ["M9", 420.68, 169.61], ["M9", 420.68, 175.61], ["M9", 449.48, 50.54], ["M9", 449.48, 56.54], ["M9", 449.48, 62.54],
  ["M9", 456.68, 50.54], ["M9", 456.68, 56.54], ["M9", 456.68, 62.54], ["M9", 463.88, 50.54], ["M9", 463.88, 56.54], ["M9", 463.88, 62.54],
  ["M9", 449.48, 125.92], ["M9", 449.48, 131.92], ["M9", 449.48, 137.92], ["M9", 456.68, 125.92], ["M9", 456.68, 131.92], ["M9", 456.68, 137.92],
  ["M9", 463.88, 125.92], ["M9", 463.88, 131.92], ["M9", 463.88, 137.92], ["M9", 492.68, 12.85], ["M9", 492.68, 18.85], ["M9", 492.68, 24.85],
  ["M9", 499.88, 12.85], ["M9", 499.88, 18.85], ["M9", 499.88, 24.85], ["M9", 507.08, 12.85], ["M9", 507.08, 18.85], ["M9", 507.08, 24.85],
  ["M9", 492.68, 88.23], ["M9", 492.68, 94.23], ["M9", 492.68, 100.23], ["M9", 499.88, 88.23], ["M9", 499.88, 94.23], ["M9", 499.88, 100.23],
  ["M9", 507.08, 88.23], ["M9", 507.08, 94.23], ["M9", 507.08, 100.23], ["M9", 492.68, 163.61], ["M9", 492.68, 169.61], ["M9", 492.68, 175.61],
  ["M9", 499.88, 163.61], ["M9", 499.88, 169.61], ["M9", 499.88, 175.61], ["M9", 507.08, 163.61], ["M9", 507.08, 169.61], ["M9", 507.08, 175.61],
  ["M9", 535.88, 50.54], ["M9", 535.88, 56.54], ["M9", 535.88, 62.54], ["M9", 543.08, 50.54], ["M9", 543.08, 56.54], ["M9", 543.08, 62.54],
  ["M9", 550.28, 50.54], ["M9", 550.28, 56.54], ["M9", 550.28, 62.54], ["M9", 535.88, 125.92], ["M9", 535.88, 131.92], ["M9", 535.88, 137.92],
  ["M9", 543.08, 125.92], ["M9", 543.08, 131.92], ["M9", 543.08, 137.92], ["M9", 550.28, 125.92], ["M9", 550.28, 131.92], ["M9", 550.28, 137.92],
]

[[mode]]
name = "func"
sdc = ["constraints/urpf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urpf_top.shift.sdc"]

[[macro]]
name = "urpf_lookup"
lef = "$partition_lef"
gds = "$partition_gds"
lib = { slow = "$partition_slow", typical = "$partition_typical", fast = "$partition_fast" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# The flops scan_partition_in_K and scan_partition_out_K at the ends of partition chain K exist only in the
# layout. With scan_en low a partition ignores its scan_in, which its own comparison checks, so the partitions'
# scan_in pins are held here and those flops drive nothing that is compared.
[[inserted]]
hold = { scan_en = 0, "urpf_lookup/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis, the chains are stitched by location after placement, and each partition chain gets a top flop at each end"

# CLOCK CROSSINGS
# clk and ring_clk meet only in the register access handshake of the ring slave and the core registers
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_slave.request", "u_control.u_registers.acknowledge"]
reason = "four-phase request and acknowledge flags, each through a two-stage urpf_sync on the other clock"

[[crossing]]
scheme = "reset"
from = ["u_control.u_ring_slave.ring_reset_n", "u_reset_core.rst_out_n"]
reason = "each domain's pipelined reset reaches the other only through a two-stage urpf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_slave.access_write", "u_control.u_ring_slave.access_address", "u_control.u_ring_slave.access_data"]
reason = "access payload, loaded before the request rises and held until the handshake is idle, read only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_registers.response_data", "u_control.u_registers.response_error"]
reason = "response payload, loaded as the acknowledge rises and held until the next request, taken once the synchronised acknowledge arrives"

# RELEASE 1.1 GOALS
# No more cells or cell area than release 1.0 (run signoff-1: 27,014 placed cells, 4,067.5 um2), and its
# setup margin of +7.0 ps at SS kept
[[goal]]
figure = "placed_cells"
max = 27014

[[goal]]
figure = "cell_area_um2"
max = 4067.5

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.007

[[goal]]
figure = "hold_slack_ns"
min = 0.0

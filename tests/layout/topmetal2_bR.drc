source($input, $topcell)
report("TopMetal2 space of wide lines", $report)
deep
threads(($threads || 2).to_i)

# LAYERS
topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)

# WIDE LINES
# A line is wide where it is more than 5 um across, so an opening by half that width
# keeps the wide parts only.
wide = topmetal2.not(inductor).sized(-2.5.um).sized(2.5.um)

# TM2.bR
# The kit's deck makes the same separation check with shielding on. A line that is wide
# itself is then shielded by its own copy among the wide parts, so two wide lines side by
# side give no marker. Transparent mode counts them. No line fits between two others
# below 5 um without breaking TM2.a or TM2.b, so transparency adds no false marker.
markers = topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent)
markers.output("TM2.bR", "TopMetal2 space below 5 um where a line is wider than 5 um and the parallel run is over 50 um")

puts "TOPMETAL2 shapes #{topmetal2.count} wide #{wide.count} markers #{markers.count}"

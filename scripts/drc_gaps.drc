# Gaps at short edges, over the whole die (run by scripts/full_drc.py).
#
# The flow's ASAP7 deck drops a spacing marker on M1 to M3 whenever an edge of 36 nm or less touches it
# (rules S.1 to S.6), so a gap between a short edge and a long one is judged by none of them. Every
# spacing rule of those layers asks for 18 nm or more, so any two edges of one layer closer than 18 nm,
# whatever their lengths, break the kit's rules. Measured euclidean, between shapes and within one.
#
#   klayout -b -r scripts/drc_gaps.drc -rd in_gds=GDS -rd report_file=LYRDB

source($in_gds)
report("ASAP7 gaps below the minimum spacing", $report_file)
deep
threads(8)

[[19, "M1"], [20, "M2"], [30, "M3"]].each do |number, name|
  input(number, 0).space(18.nm, euclidian).output("#{name}.GAP", "#{name}.GAP : two #{name} edges closer than 18 nm, at any edge length")
end

# Minimum spacing of the metal layers whose rule the flow's DRC deck reads
# only between long edges, measured over the whole layout.
#
# The flow's deck reports M1.S.1 to M3.S.1 (18 nm) only where neither edge
# of the gap is 36 nm long or shorter, and M8.S.1 and M9.S.1 (40 nm) only
# between edges of 80 nm and longer. A gap at a line end, a via's landing
# or any other short edge is left out of all of them, although the kit's
# rules bind there too (the shorter the edges, the more space they need).
# This script measures every gap under the kit's minimum spacing of each
# of those layers, whatever the edges' length, corner to corner as well,
# over the whole die. It reads nothing else.
#
#   klayout -b -r scripts/spacing_check.drc -rd input=GDS -rd summary=TXT
#     [-rd report=LYRDB] [-rd threads=N] [-rd places=N]
#
# The summary has one line a rule, "PASS RULE: ..." or "FAIL RULE: N
# markers, first at (x, y) um ...", and a last line "spacing_check: N
# markers in M rules". A run that does not end with that line has not
# judged the layout.

def need(name)
  value = eval("$#{name}")
  if value.nil? || value.to_s.empty?
    raise "spacing_check: -rd #{name}=... is required"
  end
  value.to_s
end

input_file = need("input")
summary_file = need("summary")
raise "spacing_check: no layout at #{input_file}" unless File.file?(input_file)

source(input_file)
if $report && !$report.to_s.empty?
  report("Minimum spacing at short edges", $report)
end
deep
threads(($threads || 4).to_i)
verbose(false)

places = ($places || 8).to_i

# GDS layers of the kit's layer map, and the kit's minimum spacing of each
# and whether every layout of a routed block has it (M1 to M3 carry the
# cells' pins and the lowest wires, so a layout without them was not read
# with the kit's layer map)
rules = [
  ["M1.S.1", 19, 18.nm, true],
  ["M2.S.1", 20, 18.nm, true],
  ["M3.S.1", 30, 18.nm, true],
  ["M8.S.1", 80, 40.nm, false],
  ["M9.S.1", 90, 40.nm, false],
]

lines = []
total = 0
failed = 0
rules.each do |name, gds_layer, distance, required|
  metal = input(gds_layer, 0)
  shapes = metal.count
  if required && shapes == 0
    failed += 1
    lines << format("FAIL %s: no shapes on layer %d, so the layout was not read as the kit's", name, gds_layer)
    next
  end
  markers = metal.space(distance, euclidian)
  count = markers.count
  markers.output(name, "#{name}: two edges closer than #{(distance * 1000).round} nm, any edge length") if $report && !$report.to_s.empty?
  if count > 0
    failed += 1
    total += count
    first = []
    markers.flatten.data.each do |pair|
      break if first.size >= places
      box = pair.bbox
      first << format("(%.3f, %.3f)", box.center.x * dbu, box.center.y * dbu)
    end
    lines << format("FAIL %s: %d markers under %d nm on layer %d (%d shapes), first at %s um",
                    name, count, (distance * 1000).round, gds_layer, shapes, first.join(", "))
  else
    lines << format("PASS %s: no gap under %d nm on layer %d (%d shapes)",
                    name, (distance * 1000).round, gds_layer, shapes)
  end
end
lines << format("spacing_check: %d markers in %d rules, %s, top cell %s", total, failed, input_file, source.cell_name)
File.open(summary_file, "w") { |file| file.puts(lines) }
lines.each { |line| puts line }

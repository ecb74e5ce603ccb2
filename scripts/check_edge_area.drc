# Metal minimum area at the zone edges

# Stands in for the sign-off DRC's reading of rule M3.d at the zones' edges.
# Variables: $input (GDS), $report (report database), $bands (band boxes in
# um, "left bottom right top" joined by ";").

# Kit rules M2.d to M5.d, drawing layers, areas in um2
RULES = [
  ["M2.d", "Metal2", 10, 0, 0.144],
  ["M3.d", "Metal3", 30, 0, 0.144],
  ["M4.d", "Metal4", 50, 0, 0.144],
  ["M5.d", "Metal5", 67, 0, 0.144],
]

# Shapes are fetched whole from a window this much wider than each band.
# A merged polygon is judged only if it lies inside the windows, so none is
# cut short. A polygon under 0.144 um2 that reaches a band and leaves its
# window is at least 2 um long and so under 0.072 um wide on average, which
# rule Mn.a already forbids.
WINDOW_MARGIN = 2.0

# Check variables
[["input", $input], ["report", $report], ["bands", $bands]].each do |name, value|
  raise "missing variable #{name}" if value.nil? || value.to_s.empty?
end
raise "no GDS at #{$input}" unless File.exist?($input)

# Read without properties
options = RBA::LoadLayoutOptions.new
options.properties_enabled = false
chip = RBA::Layout.new
chip.read($input, options)
raise "no single top cell in #{$input}" if chip.top_cells.size != 1
log "edge area: read #{$input}, top cell #{chip.top_cell.name}"

# Parse band boxes
bands = $bands.split(";").map do |text|
  numbers = text.split.map { |number| Float(number) }
  raise "bad band '#{text}'" if numbers.size != 4
  RBA::DBox.new(*numbers)
end
raise "no bands" if bands.empty?

# Set up flat single-thread run
chip_source = source(chip.top_cell)
report("Metal minimum area at the zone edges", $report)
flat
threads(1)

# Build band and window layers
band_layer = polygon_layer
window_layer = polygon_layer
windows = bands.map { |band| band.enlarged(WINDOW_MARGIN, WINDOW_MARGIN) }
bands.each { |band| band_layer.insert(band) }
windows.each { |window| window_layer.insert(window) }
band_layer = band_layer.merged
window_layer = window_layer.merged
log "edge area: #{bands.size} bands, window margin #{WINDOW_MARGIN} um"

# Check each metal
RULES.each do |rule, name, layer, datatype, minimum|

  # Fetch whole shapes near each band
  metal = polygon_layer
  windows.each { |window| metal += chip_source.touching(window).input(layer, datatype) }
  merged = metal.merged

  # Select whole polygons at the bands
  judged = merged.interacting(band_layer).inside(window_layer)

  # Report polygons under the minimum
  small = judged.with_area(nil, minimum.um2)
  small.output(rule, "Min. #{name} area (um2) = #{minimum}")
  log "edge area: #{name} #{merged.count} polygons, #{judged.count} judged, #{small.count} under #{minimum} um2"
end

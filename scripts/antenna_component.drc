# Antenna bound of the whole GDS, for each gate and each metal step: all the metal of that step and
# the steps below it that the metal up to that step joins to the gate, over the gate area, and nothing
# where that metal joins any diffusion (a diode or a driver). This bounds the cumulative ratio of the
# kit's rules from above, since it also counts lower metal that joins the gate only through higher
# metal. Run by scripts/antenna_strict.py --bound; items are the gates at or over $limit.
#
#   klayout -b -r scripts/antenna_component.drc -rd input=GDS -rd topcell=TOP -rd report=R -rd limit=200
source($input, $topcell)
report("antenna bound", $report)
deep
limit = ($limit || "200").to_f

activ = polygons(1, 0)
poly = polygons(5, 0)
cont = polygons(6, 0)
psd = polygons(14, 0)
nsd_block = polygons(7, 21)
gate = poly & activ
diffusion = (activ - poly)

steps = [
  ["Metal1", polygons(8, 0), nil],
  ["Metal2", polygons(10, 0), polygons(19, 0)],
  ["Metal3", polygons(30, 0), polygons(29, 0)],
  ["Metal4", polygons(50, 0), polygons(49, 0)],
  ["Metal5", polygons(67, 0), polygons(66, 0)],
  ["TopMetal1", polygons(126, 0), polygons(125, 0)],
  ["TopMetal2", polygons(134, 0), polygons(133, 0)]
]

connect(poly, gate)
connect(gate, cont)
connect(poly, cont)
connect(diffusion, cont)
previous = cont
metals = {}
steps.each_with_index do |(name, metal, via), index|
  if via
    connect(previous, via)
    connect(via, metal)
  else
    connect(previous, metal)
  end
  previous = metal
  metals["m#{index}"] = metal
  inputs = { "d" => diffusion }.merge(metals)
  sum = metals.keys.collect { |key| "area(#{key})" }.join(" + ")
  ratios = evaluate_nets(gate, inputs, "put('ratio', area(d) > 0.16 ? 0 : (#{sum}) / area)")
  ratios.selected_if("value('ratio') >= #{limit}").output("bound_#{name}", "all joined metal up to #{name} over gate area, no diffusion joined, at or over #{limit}")
end

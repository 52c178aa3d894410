# Deliberate test bug: the core loses its top fifth

# Damage the database that the outline check reads
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} elseif {[file exists build/arlon_cov/route/final.odb] && [file exists build/arlon_cov/final/arlon_cov.v]} {
    set database build/arlon_cov/route/final.odb
} else {
    set database build/arlon_cov/place/placed.odb
}
read_db $database
set block [ord::get_db_block]

# Lower the core's top edge to four fifths of its height
set core [$block getCoreArea]
set top [expr {[$core yMin] + 4 * [$core dy] / 5}]
set shrunk [odb::Rect]
$shrunk init [$core xMin] [$core yMin] [$core xMax] $top
$block setCoreArea $shrunk
write_db $database
puts "deliberate test bug: core of $database ends at y = [expr {$top / double([$block getDefUnits])}] um"

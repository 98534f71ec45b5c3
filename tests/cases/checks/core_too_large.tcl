# Grows the die and the core by a quarter in height, so utilization falls far below 58%.
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::Rect die [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] * 5 / 4}]]
$block setCoreArea [odb::Rect core [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] * 5 / 4}]]

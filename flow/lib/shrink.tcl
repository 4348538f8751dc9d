# Halves a layout picture. Runs under wish or tclsh with Tk, on a virtual display.
package require Tk
wm withdraw .
lassign $argv source target
set full [image create photo -file $source]
set half [image create photo]
$half copy $full -subsample 2 2
$half write $target -format png
exit

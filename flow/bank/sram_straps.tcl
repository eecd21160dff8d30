# SRAM SUPPLY
# The core straps cross a tag SRAM only two or three times, which left over 1% of static drop at its supply pins
# against the bank's 0.5%. The tag and victim SRAMs get straps of their own on M5 and M6 at a quarter of the core
# pitch, joined to their M4 pins and to the core grid. An SRAM draws its current about its middle, so one of its
# M5 straps is centred there, beside the core pair that crosses it. The data SRAMs drop under 0.1% without them
# and keep their room for wires. The vias to the 96 nm M4 pins keep one row of cuts, since an M4 pad 96 nm tall, an
# even multiple of the 24 nm minimum width, breaks the deck's rule M4.W.3.
set halo 1.5
set pitch 1.35
set width 0.216
set spacing 0.096
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing_grid -existing

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach master {fakeram7_64x28 fakeram7_128x64} {
  set macro_width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
  set offset [expr {fmod($macro_width / 2 + $halo - $width / 2, $pitch)}]
  define_pdn_grid -name ${master}_straps -macro -cells $master -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid ${master}_straps -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_stripe -grid ${master}_straps -layer M6 -width 0.288 -spacing $spacing -pitch $pitch -offset 0.3
  add_pdn_connect -grid ${master}_straps -layers {M4 M5} -max_rows 1
  add_pdn_connect -grid ${master}_straps -layers {M5 M6}
}
pdngen

# M4 PADS
# pdngen fills the 96 nm height of the SRAM pins with the via's M4 enclosure, and a 96 nm pad, an even multiple of
# the 24 nm minimum width, breaks the deck's rule M4.W.3. The enclosure is cut back to a 72 nm pad.
set block [ord::get_db_block]
set min_width [[[ord::get_db_tech] findLayer M4] getWidth]
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} continue
  set rows [$params getNumCutRows]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
    + 2 * [$params getYBottomEnclosure]}]
  if {$height % (2 * $min_width) == 0 && [$params getYBottomEnclosure] >= $min_width / 2} {
    $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] - $min_width / 2}]
    $via setViaParams $params
    puts "via [$via getName]: M4 pad cut from $height to [expr {$height - $min_width}] nm"
  }
}

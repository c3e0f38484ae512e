# Channel blockages before legalization

# Remove the partial blockages over the bank channels
# They only thin out global placement. Left in place, the legalizer's check
# fails every endcap in the channel rows (DPL-0004), which stops detailed
# placement and every legalization after the clock tree.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "place: removed $removed channel blockages before legalization"

# Top level, after global placement: the south strip opens again for the lane port buffers,
# which detailed placement then legalizes in it, and for the lane clock buffers of the tree.
odb::dbBlockage_destroy $::strip_blockage
foreach cell $::strip_buffers {
  $cell setPlacementStatus PLACED
}
puts "place hints: the south strip is open again for its [llength $::strip_buffers] port buffers"

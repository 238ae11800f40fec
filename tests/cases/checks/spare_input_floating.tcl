# Placed database with one spare gate input taken off its tie net, for the spare
# check to reject

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set gate spare_link_a_01_nand2_1
set inst [$block findInst $gate]
if {$inst eq "NULL"} {
    error "no cell $gate"
}

# The gate and its tie net carry dont_touch, which stops the disconnect.
set pin [$inst findITerm B]
set net [$pin getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
puts "disconnected $gate/B"
write_db $::env(CASE_OUT)

# Path class without a path

# Add the stages of lane 16, which the block does not have
set rules [linsert $rules 0 "lane 16 stages" {$start eq "lane16" && $end eq "lane16"}]

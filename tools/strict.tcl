# Every name in the constraints that matches nothing is an error here. Of the router's own checks at the end only
# the legal placement counts, since the placed-timing reports record slack and limits rather than judge them.
check_run placement
source $::env(PNR_SCRIPT)

# Setup repair at placement, so that placed timing shows what the RTL leaves
# rather than what a first placement leaves. Detailed placement follows.
repair_timing_helper -setup

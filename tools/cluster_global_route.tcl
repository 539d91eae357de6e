# The layout tool's repair buffers nets over the partitions against
# crosstalk, which no sign-off limit asks for: on the top that took some
# 16,000 buffers after global routing, and sped up data into hold misses.
set_signoff_parts -noise_cures 0

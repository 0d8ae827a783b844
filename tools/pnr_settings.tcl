# Repairs here also buffer nets against crosstalk, which no limit of ours asks for. At a top that
# took thousands of buffers over the lanes and overflowed the routes, so the cures are off.
set_signoff_parts -noise_cures 0

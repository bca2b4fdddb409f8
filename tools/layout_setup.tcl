# Without this the repairs buffer every net into or over a macro or partition
# against crosstalk, which no limit here asks for. At the top that took 8,800
# buffers at the global route and left it congested. The setting stays in the
# database for the later steps.
set_signoff_parts -noise_cures 0

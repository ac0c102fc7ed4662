# NOISE CURES
# laypnr's repairs buffer nets into or over a hardened block against
# crosstalk, although no sign-off limit asks for it. On the top's global
# routes that took 22,446 buffers on 17,222 nets, all of them in the spine,
# which the routes already filled. The slew, load and length limits are still
# repaired.
set_signoff_parts -noise_cures 0

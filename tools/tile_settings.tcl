# laypnr buffers nets into and over hardened blocks against crosstalk, which no sign-off limit asks for. On the
# tile's global routes that took 24,134 buffers in 21,955 nets and left setup 560 ps short, so the cures are off.
# The setting is kept in the database.
set_signoff_parts -noise_cures 0

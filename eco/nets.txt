# Terms of the register block over its registers
define core    = reg("u_core_reset.stage2")
define either  = ~core | ~reg("u_csr_reset.stage2") | reg("u_csr.csr_reset_delayed")
define perform = ~either & (reg("u_axil.req_toggle") ^ reg("u_csr.req_seen"))
define write   = reg("u_axil.req_write")
define clear   = perform & write & equal("u_axil.req_addr", 2, 11, 0x0C) & reg("u_axil.req_wdata[0]") & reg("u_axil.req_wstrb[0]")

# Nets that the ECO joins: the read register's load enable, the decoded ID
# and STATUS words, the core reset, and the counters' hold (no core reset,
# no clear)
enable      = perform | either
word_id     = equal("u_axil.req_addr", 2, 11, 0x000)
word_status = equal("u_axil.req_addr", 2, 11, 0x001)
core        = core
keep        = core & ~clear

# A write performed, in place of the write register, whose output lies on
# the counters' critical path; and copies of the reset registers and of the
# registers that count fabric errors, whose own outputs lie on the counters'
# critical paths
write_now   = perform & write
csr_reset   = ~reg("u_csr_reset.stage2")
csr_delayed = reg("u_csr.csr_reset_delayed")
stray       = reg("u_csr.count_pulse[6]")
excess0     = reg("u_csr.excess_step[0]")
excess1     = reg("u_csr.excess_step[1]")

# Run by ORFS after the sources are read, before any synthesis pass

# State registers keep their RTL coding. Recoded to one-hot, they carry names
# that the RTL lacks, and the rtl sign-off check cannot pair them.
setattr -set fsm_encoding {"none"} w:*

# Case tables become logic here, since read_slang runs with --no-proc. As
# ROMs, memory_dff would move the address register behind the table, into a
# new register without a name.
yosys proc -norom
bmuxmap

# Registers that are equal by construction are kept apart, so that every RTL
# register has its own flip-flop (116 cells)
setattr -set keep 1 t:$*dff*

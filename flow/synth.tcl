# SETTINGS
set design $::env(DESIGN)
set out $::env(OUT)
set library_dir $::env(LIBRARY_DIR)
set platform_dir $::env(PLATFORM_DIR)
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL) == 1}]

# Flops are LVT, logic maps to LVT and RVT at the slow corner. SLVT stays out of synthesis so
# that its 25% share is left whole for timing repair after the tree.
set flop_liberty $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_liberties {}
foreach vt {LVT RVT} {
  lappend logic_liberties $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib
  lappend logic_liberties $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib
  lappend logic_liberties $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib
  lappend logic_liberties $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib
}
set macro_liberties [list \
  $platform_dir/lib/NLDM/fakeregfile_64x64.lib \
  $platform_dir/lib/NLDM/fakeregfile_32x46.lib \
  $platform_dir/lib/NLDM/fakeram7_128x64.lib]

# LIBRARIES
# Kit cells that the RTL instantiates and the macros are black boxes.
foreach liberty [concat $logic_liberties [list $flop_liberty $library_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] $macro_liberties] {
  yosys read_liberty -lib -overwrite $liberty
}

# READ
# The reader elaborates flat unless asked to keep the hierarchy.
set sources [lsort [glob rtl/*.sv]]
set read_arguments [list --threads $::env(THREADS) --top $design]
if {$hierarchical} {
  lappend read_arguments --keep-hierarchy
}
yosys read_slang {*}$read_arguments {*}$sources
yosys hierarchy -check -top $design

# MEMORIES
# Every array becomes one flop per word and bit here, named after its RTL word and bit, as in
# delay[9][42]. Left to the coarse script, port sharing widened each 16-word delay line into two
# words of 352 bits, and its flops then had no partner in the comparison with the RTL. Output
# registers stay registers of their own (-nordff).
yosys proc
yosys memory -nordff -nowiden

# REGISTER HOLD
# Every register bit of the RTL stays a flop of its own up to the flop mapping, so that the
# netlist's registers pair one to one with the RTL's in the comparison. Left free, the coarse script
# merged equal registers under the name of either (the start pipelines of the two transform lanes,
# equal bits of a twiddle register), dropped the upper copies of a sign bit and recoded state
# machines, and the readers of each lost register then had no partner to compare with. The coarse
# script is therefore written out here without the state machine pass, and with flops left out of
# the width reduction, which ignores the hold.
yosys setattr -set keep 1 t:\$*dff*

# COARSE
if {!$hierarchical} {
  yosys flatten
}
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys opt
yosys wreduce t:\$*dff* %n
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt
yosys memory -nomap
yosys opt_clean

# Immediate assertions in the memory wrappers leave check cells behind.
yosys chformal -remove
yosys opt_clean

# FINE
# Adders take a Kogge-Stone carry network. The default ripple carry put 12 to 20 majority gates
# in a row on the inverse transform's 23-bit butterflies, which missed the cycle after placement.
yosys synth -top $design -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# The hold ends here. Flops with a constant input or no reader go now, as the coarse script would
# have removed them.
yosys setattr -unset keep t:\$_*DFF*
yosys opt_dff
yosys opt_expr
yosys opt_clean

# REGISTER NAMES
# Each flop takes the name of the register bit it drives, so equivalence and constraints can
# match them after mapping.
yosys splitnets
yosys rename -wire t:\$_*DFF*
yosys opt_clean

# FLOPS
# DFFHQx4 has no scan twin and the low-enable flops have none with QN, so only the DFFHQN family
# is allowed.
yosys dfflibmap -liberty $flop_liberty -dont_use DFFHQx4* -dont_use DFFL* -dont_use DFFASR* -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*
yosys opt

# LOGIC
set constraint_file $out/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

set abc_arguments [list -D $::env(ABC_DELAY) -constr $constraint_file]
foreach liberty $logic_liberties {
  lappend abc_arguments -liberty $liberty
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend abc_arguments -dont_use $pattern
}
yosys abc {*}$abc_arguments
yosys opt_clean

# NETLIST CLEANUP
yosys setundef -zero
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys splitnets
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys opt_clean -purge
yosys check -assert

# REPORTS
set stat_arguments {}
foreach liberty [concat $logic_liberties [list $flop_liberty $library_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] $macro_liberties] {
  lappend stat_arguments -liberty $liberty
}
if {$hierarchical} {
  yosys tee -q -o $out/synth_modules.rpt stat -top $design {*}$stat_arguments
} else {
  yosys tee -q -o $out/synth_stat.rpt stat -top $design {*}$stat_arguments
  yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
}

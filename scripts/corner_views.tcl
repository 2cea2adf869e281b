# Technology, cell and macro views with the Liberty of one corner (slow or fast), named by $corner
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef

set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [lsort [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_${kit_corner}_nldm_*.lib*] *FAKE*]] {
  read_liberty $lib
}

# the SRAM views are typical only, and serve both corners
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

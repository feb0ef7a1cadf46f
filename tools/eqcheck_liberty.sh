# LIBRARIES OF THE EQUIVALENCE RUNS
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=$libs/fakeregfile_128x64.lib
for flavour in LVT SLVT; do
  for group in INVBUF_${flavour}_SS_nldm_220122.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
               AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib; do
    liberty="$libs/asap7sc7p5t_$group $liberty"
  done
done

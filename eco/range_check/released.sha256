e7c0ea18920a01dfac2febb35ea11320429ea174b52851cb7cb942399f35ec73  build/ntt_stage_pair/results/asap7/ntt_stage_pair/base/6_final.def
716ac9422707190976e8c5fc69149c39c75c32f05781387e857df57347b4c84a  build/ntt_entry/results/asap7/ntt_entry/base/6_final.def
edfbed29a051eb765bda26bf5983a33552fc39449e281eb0e58656d8bf5c845b  build/falaise_ntt/results/asap7/falaise_ntt/base/6_final.def

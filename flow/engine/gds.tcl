error "gds: this stage is not written yet; the partition flow ends at detailed placement"

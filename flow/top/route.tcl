error "route: this stage is not written yet; the top's flow ends at detailed placement"

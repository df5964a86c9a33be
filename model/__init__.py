# MXU reference model package

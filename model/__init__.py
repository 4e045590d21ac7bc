# Currant-MSU reference model

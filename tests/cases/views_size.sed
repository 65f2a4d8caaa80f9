# Fails the view comparison, because the abstract is one row taller.
s/^  SIZE 89\.1 BY 120\.42 ;/  SIZE 89.1 BY 120.69 ;/

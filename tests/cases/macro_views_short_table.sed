# Fails the macro views, because the read access table loses one of its four values.
0,/"0\.218, 0\.218", \\/s/"0\.218, 0\.218", \\/"0.218", \\/
